# Monocacy-ACQ build

include flow/flow.mk
export

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
export TMPDIR = /tmp
export RTL_FILES := $(shell $(PYTHON) flow/stage.py sources $(DESIGN_JSON))

STAGE = $(PYTHON) flow/stage.py run --build $(BUILD_DIR)
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)
OPENROAD_SHARED = flow/load.tcl $(RC_TCL)

.PHONY: synth floorplan pdn place scan cts clocks check ci clean-flow

synth:
	@$(STAGE) synth --inputs $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT) flow/cell_report.py \
	  --settings RTL_FILES $(SYNTH_SETTINGS) --outputs $(BUILD_DIR)/1_synth.v -- \
	  sh -c '$(YOSYS) -q -l $(BUILD_DIR)/logs/synth_yosys.log -c flow/synth.tcl && $(PYTHON) flow/cell_report.py $(BUILD_DIR)/reports/synth_stat.json \
	    $(BUILD_DIR)/reports/synth_cells.txt $(MACRO)'

floorplan: synth
	@$(STAGE) floorplan --after synth --inputs flow/floorplan.tcl flow/pins.tcl $(OPENROAD_SHARED) $(PIN_FILE) $(SDC_FILE) \
	  --settings $(FLOORPLAN_SETTINGS) --outputs $(BUILD_DIR)/2_1_floorplan.odb -- \
	  $(OPENROAD_RUN) flow/floorplan.tcl
	@$(MAKE) --no-print-directory pdn

pdn:
	@$(STAGE) pdn --after floorplan --inputs flow/pdn.tcl $(OPENROAD_SHARED) \
	  --settings $(PDN_SETTINGS) --outputs $(BUILD_DIR)/2_2_pdn.odb -- \
	  $(OPENROAD_RUN) flow/pdn.tcl

place: floorplan
	@$(STAGE) place --after pdn --inputs flow/place.tcl flow/pins.tcl flow/layout_image.py $(OPENROAD_SHARED) $(SDC_FILE) \
	  --settings $(PLACE_SETTINGS) --outputs $(BUILD_DIR)/3_place.odb -- \
	  $(OPENROAD_RUN) flow/place.tcl

scan: place
	@$(STAGE) scan --after place --inputs flow/scan.tcl $(OPENROAD_SHARED) $(SDC_FILE) \
	  --settings $(SCAN_SETTINGS) --outputs $(BUILD_DIR)/4_1_scan.odb $(BUILD_DIR)/reports/scan_chains.txt -- \
	  $(OPENROAD_RUN) flow/scan.tcl

cts: scan
	@$(STAGE) cts --after scan --inputs flow/cts.tcl flow/layout_image.py $(OPENROAD_SHARED) $(SDC_FILE) \
	  --settings $(CTS_SETTINGS) --outputs $(BUILD_DIR)/4_2_cts.odb -- \
	  $(OPENROAD_RUN) flow/cts.tcl

# MACRO_ADVANCE_SLOW=5 on the command line shows the clock figures fail
clocks: cts
	$(PYTHON) flow/clock_report.py --odb $(BUILD_DIR)/4_2_cts.odb --report $(BUILD_DIR)/reports/clocks.txt \
	  --threads $(NUM_THREADS)

# CHECK_SETTINGS can name a deliberately wrong copy of the settings, to see the check fail
CHECK_SETTINGS ?= flow/flow.mk

check: place
	$(OPENROAD) -no_init -no_splash -exit -python flow/check_floorplan.py \
	  --odb $(BUILD_DIR)/3_place.odb --settings $(CHECK_SETTINGS) --pins $(PIN_FILE)

clean-flow:
	rm -rf $(BUILD_DIR)/*.stamp $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.v $(BUILD_DIR)/reports $(BUILD_DIR)/logs

# Checks run on every landing
ci:
	$(PYTHON) flow/ci.py $(NUM_THREADS)

.PHONY: route repair finish gds picture views balance antenna signoff

route: cts
	@$(STAGE) route --after cts --inputs flow/route.tcl flow/detail.tcl $(OPENROAD_SHARED) $(SDC_FILE) \
	  --settings $(ROUTE_SETTINGS) --outputs $(BUILD_DIR)/5_1_grt.odb $(BUILD_DIR)/5_2_route.odb -- \
	  $(OPENROAD_RUN) flow/route.tcl

# Repair timing on the routed layout, timed in the functional mode as sign-off times it
repair: route
	@$(STAGE) repair --after route --inputs flow/repair.tcl flow/eco.tcl flow/detail.tcl $(OPENROAD_SHARED) $(SDC_FILE) $(RCX_RULES) \
	  --settings $(REPAIR_SETTINGS) --outputs $(BUILD_DIR)/5_3_repair.odb -- \
	  env ACQ_MODE=func $(OPENROAD_RUN) flow/repair.tcl

finish: repair
	@$(STAGE) finish --after repair --inputs flow/finish.tcl $(OPENROAD_SHARED) \
	  --settings $(FINISH_SETTINGS) --outputs $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def -- \
	  $(OPENROAD_RUN) flow/finish.tcl

# Stream a build folder's final DEF to GDS
stream = $(PYTHON_EXE) flow/gds.py --def $(1)/6_final.def --design $(DESIGN) --lyt $(KLAYOUT_TECH) \
  --map $(KLAYOUT_MAP) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(CELL_GDS) $(MACRO_GDS) \
  --out $(1)/6_final.gds

gds: finish
	@$(STAGE) gds --after finish --inputs flow/gds.py $(KLAYOUT_TECH) $(KLAYOUT_MAP) $(CELL_GDS) $(MACRO_GDS) \
	  --settings $(GDS_SETTINGS) --outputs $(BUILD_DIR)/6_final.gds -- $(call stream,$(BUILD_DIR))

# Picture of a final layout (density of the cells, macros and pins), copied to runs/ by hand for
# a run that is recorded
picture: finish
	$(PYTHON_EXE) flow/final_image.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/reports/final.png 1200 \
	  $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

# Hand-off views of a build folder after its stage $(2), from the SDC $(3). Each corner is written
# in a session of its own, in the functional mode, and each mode's SDC in one more.
define views
@$(foreach corner,$(VIEW_CORNERS),$(PYTHON) flow/stage.py run --build $(1) views_$(corner) --after $(2) \
  --inputs flow/views.tcl $(3) $(RCX_RULES) $(1)/6_final.odb --settings $(VIEW_SETTINGS) \
  --outputs $(1)/views/$(DESIGN)_$(corner).lib $(1)/views/$(DESIGN)_$(corner).spef \
  $(if $(filter slow,$(corner)),$(addprefix $(1)/views/$(DESIGN),.lef .v)) -- \
  env BUILD_DIR=$(1) SDC_FILE=$(3) VIEW_CORNER=$(corner) ACQ_MODE=func $(OPENROAD_RUN) flow/views.tcl &&) true
@$(foreach mode,$(VIEW_MODES),$(PYTHON) flow/stage.py run --build $(1) views_$(mode) --after views_slow \
  --inputs flow/view_sdc.tcl $(3) $(1)/6_final.odb --settings SLOW_LIBS \
  --outputs $(1)/views/$(DESIGN)_$(mode).sdc -- \
  env BUILD_DIR=$(1) SDC_FILE=$(3) SIGNOFF_MODE=$(mode) $(OPENROAD_RUN) flow/view_sdc.tcl &&) true
endef

base-views: finish
	$(call views,$(BUILD_DIR),finish,$(SDC_FILE))

# ECO revision: the report stream on the south edge, made on the routed base layout. Its pin
# file and SDC are the base's with the patches of eco/ applied.
ECO_DIR ?= build/acq_eco
ECO_STAGE = $(PYTHON) flow/stage.py run --build $(ECO_DIR)
ECO_PIN_FILE = $(ECO_DIR)/src/flow/pins.cfg
ECO_SDC_FILE = $(ECO_DIR)/src/constraints/acq.sdc

.PHONY: eco-sources eco eco-gds eco-views eco-budgets eco-cells

eco-sources:
	@$(ECO_STAGE) sources --inputs eco/pins.patch eco/constraints.patch $(PIN_FILE) $(SDC_FILE) \
	  --outputs $(ECO_PIN_FILE) $(ECO_SDC_FILE) -- sh -c 'rm -rf $(ECO_DIR)/src && \
	  mkdir -p $(dir $(ECO_PIN_FILE)) $(dir $(ECO_SDC_FILE)) && cp $(PIN_FILE) $(ECO_PIN_FILE) && \
	  cp $(SDC_FILE) $(ECO_SDC_FILE) && patch -p1 -d $(ECO_DIR)/src < eco/pins.patch && \
	  patch -p1 -d $(ECO_DIR)/src < eco/constraints.patch'

eco: finish eco-sources
	@$(ECO_STAGE) eco --after sources --inputs eco/acq_eco.tcl flow/eco.tcl flow/detail.tcl flow/pins.tcl \
	  $(OPENROAD_SHARED) $(RCX_RULES) $(BUILD_DIR)/6_final.odb \
	  --settings $(ECO_SETTINGS) --outputs $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def -- \
	  env BUILD_DIR=$(ECO_DIR) ECO_BASE=$(BUILD_DIR)/6_final.odb SDC_FILE=$(ECO_SDC_FILE) \
	  PIN_FILE=$(ECO_PIN_FILE) BASE_PIN_FILE=$(PIN_FILE) ACQ_MODE=func $(OPENROAD_RUN) eco/acq_eco.tcl

# The ECO's own checks: report and AXI budgets at 50% in every corner and mode, and the cells
# that it touched. ECO_CELL_LIMIT=10 shows the count fail.
ECO_CELL_LIMIT ?= 600

eco-budgets: eco-sources synth
	$(PYTHON) flow/eco_budgets.py --sdc $(ECO_SDC_FILE) --netlist $(BUILD_DIR)/1_synth.v --work $(ECO_DIR)/budgets

eco-cells: eco
	$(OPENROAD) -no_init -no_splash -exit -python flow/eco_cells.py --base $(BUILD_DIR)/6_final.odb \
	  --eco $(ECO_DIR)/6_final.odb --limit $(ECO_CELL_LIMIT) --report $(ECO_DIR)/reports/eco_cells.txt

eco-views: eco eco-sources
	$(call views,$(ECO_DIR),eco,$(ECO_SDC_FILE))

eco-gds: eco
	@$(ECO_STAGE) gds --after eco --inputs flow/gds.py $(KLAYOUT_TECH) $(KLAYOUT_MAP) $(CELL_GDS) $(MACRO_GDS) \
	  --settings $(GDS_SETTINGS) --outputs $(ECO_DIR)/6_final.gds -- $(call stream,$(ECO_DIR))

# Release 1.0: both revisions from the RTL to the GDS and the views, the project's own checks, then
# the sign-off of both side by side, as in run release-1. A failing own check, or an ECO stage
# that stops, is reported and the sign-off of both still runs, so that every miss is seen; the
# ECO's own checks are then reported as not run.
SIGNOFF_ARGS ?=
R10_CHECKS = check clocks xcheck scan-sim eco-budgets eco-cells
R10_CONFIGS = $(DESIGN) $(DESIGN)_eco

signoff-r10: gds base-views
	@failed=""; \
	$(MAKE) --no-print-directory eco-gds eco-views || failed=" eco"; \
	for target in $(R10_CHECKS); do \
	  case "$$target:$$failed" in eco-cells:*" eco"*) failed="$$failed $$target(not run: no ECO layout)"; continue;; esac; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	mkdir -p build/logs; \
	for config in $(R10_CONFIGS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_ARGS) > build/logs/signoff_$$config.log 2>&1 & \
	  eval "pid_$$config=$$!"; \
	done; \
	for config in $(R10_CONFIGS); do \
	  eval "wait \$$pid_$$config" || failed="$$failed signoff:$$config"; \
	  echo "signoff: $$config"; tail -n 40 build/logs/signoff_$$config.log; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Project checks on netlists
VERIFY_DIR ?= build/verify

.PHONY: xcheck scan-sim

# XCHECK_ARGS="--drop-reset rpt_valid" shows the check fail
xcheck: synth
	$(PYTHON) tests/xcheck.py --netlist $(BUILD_DIR)/1_synth.v --build $(VERIFY_DIR)/xcheck $(XCHECK_ARGS)

# SCAN_SIM_ARGS="--swap 3:100" or "--wrong-length 7" shows the check fail
scan-sim: finish
	$(PYTHON) tests/scan_shift.py --odb $(BUILD_DIR)/6_final.odb --chains $(BUILD_DIR)/reports/scan_chains.txt \
	  --build $(VERIFY_DIR)/scan $(SCAN_SIM_ARGS)

# Release 1.1: the START-after-ABORT fixes as a functional ECO on each revision's routed 1.0
# database. rtl/ and tb/ stay as released in 1.0; the patches of eco/abort/ are applied to a copy.
R11_DIR ?= build/r11
R11_SRC = $(R11_DIR)/src
R11_PATCHES = eco/abort/bench.patch eco/abort/rtl.patch
R11_RTL_FILES = $(addprefix $(R11_SRC)/,$(RTL_FILES))
R11_BASE_DIR ?= build/acq_r11
R11_ECO_DIR ?= build/acq_eco_r11

# Release 1.2: the fixes of the faults where an ABORT or an error meets the end of a search or
# job, as a functional ECO on each revision's routed 1.1 database. The patches of eco/end/ go on
# top of those of eco/abort/.
R12_DIR ?= build/r12
R12_SRC = $(R12_DIR)/src
R12_PATCHES = $(R11_PATCHES) eco/end/bench.patch eco/end/rtl.patch
R12_RTL_FILES = $(addprefix $(R12_SRC)/,$(RTL_FILES))
R12_BASE_DIR ?= build/acq_r12
R12_ECO_DIR ?= build/acq_eco_r12

.PHONY: r11-sources r11-synth r11-patch r11-eco-patch r11 r11-eco r11-gds r11-eco-gds r11-views \
        r11-eco-views r11-cells r11-scan-sim r11-xcheck \
        r12-sources r12-synth r12-patch r12-eco-patch r12 r12-eco r12-gds r12-eco-gds r12-views \
        r12-eco-views r12-cells r12-scan-sim r12-xcheck

# Copy rtl/ and tb/ into the source folder $(2) of the build folder $(1), and apply the patches $(3)
define patched_sources
@$(PYTHON) flow/stage.py run --build $(1) sources --inputs $(3) $(DESIGN_JSON) $(RTL_FILES) \
  tb/acq_tb.sv --outputs $(2)/design.json -- sh -c 'rm -rf $(2) && mkdir -p $(2) && \
  cp -r rtl tb $(DESIGN_JSON) $(2)/ && \
  for patch in $(3); do patch -s -p1 -d $(2) < $$patch || exit 1; done && \
  sed -i -e "s|\"rtl/|\"$(2)/rtl/|" -e "s|\"tb/|\"$(2)/tb/|" $(2)/design.json'
endef

r11-sources:
	$(call patched_sources,$(R11_DIR),$(R11_SRC),$(R11_PATCHES))

r11-synth: r11-sources
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(R11_DIR) RTL_FILES="$(R11_RTL_FILES)"

r12-sources:
	$(call patched_sources,$(R12_DIR),$(R12_SRC),$(R12_PATCHES))

r12-synth: r12-sources
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(R12_DIR) RTL_FILES="$(R12_RTL_FILES)"

# Patch a revision's routed database $(2) in the build folder $(1), with the options $(3), from
# the netlist $(4) that it was made from to the corrected netlist $(5): the changed registers'
# cones of the corrected netlist, cut where a signal equals one that the database has, the dead
# gates swept and the new cells legalized with every other cell locked. $(6) are the database's
# scan chains and $(7) names the reports. $(8), where given, starts the names of the new cells,
# which must differ from those of an earlier patch. The patched netlist must then equal the
# corrected one.
define functional_patch
@$(PYTHON) flow/stage.py run --build $(1) patch --inputs flow/patch_netlist.py flow/patch_database.py \
  $(4) $(5) $(6) $(2) \
  --settings SLOW_LIBS FILL_CELLS ANTENNA_DIODE TIE_HIGH TIE_LOW MACRO_HALO \
  --outputs $(1)/6_1_patched.odb $(1)/reports/scan_chains.txt -- sh -c '\
  mkdir -p $(1)/patch $(1)/reports && \
  $(R11_PYTHON_DB) --database $(2) --netlist $(1)/patch/database.v && \
  $(PYTHON) flow/patch_netlist.py make --old $(4) --new $(5) $(if $(8),--prefix $(8)) \
    --database $(1)/patch/database.v --database-exclude "port scan_out\[\d+\]" --out $(1)/patch/patch.json \
    --work $(1)/patch/make && \
  $(R11_PYTHON_DB) --database $(2) --patch $(1)/patch/patch.json --out $(1)/6_1_patched.odb \
    --netlist $(1)/patch/patched.v --routes $(1)/reports/$(7)_nets.txt --summary $(1)/reports/$(7)_patch.json \
    --chains $(6) --chains-out $(1)/reports/scan_chains.txt $(3) && \
  $(PYTHON) flow/patch_netlist.py compare --gold $(5) --gate $(1)/patch/patched.v \
    --tie scan_en=0 test_mode=0 --exclude "port scan_out\[\d+\]" --gate-only ".*/SC[DE]" --held-at SCE=0 \
    --expect-equal --work $(1)/patch/compare'
endef
R11_PYTHON_DB = $(OPENROAD) -no_init -no_splash -exit -threads $(R11_THREADS) -python flow/patch_database.py

r11-patch: finish synth r11-synth
	$(call functional_patch,$(R11_BASE_DIR),$(BUILD_DIR)/6_final.odb,,$(BUILD_DIR)/1_synth.v,$(R11_DIR)/1_synth.v,$(BUILD_DIR)/reports/scan_chains.txt,r11)

r11-eco-patch: eco synth r11-synth
	$(call functional_patch,$(R11_ECO_DIR),$(ECO_DIR)/6_final.odb,--move-diode rpt_ready,$(BUILD_DIR)/1_synth.v,$(R11_DIR)/1_synth.v,$(BUILD_DIR)/reports/scan_chains.txt,r11)

r12-patch: r11 r12-synth
	$(call functional_patch,$(R12_BASE_DIR),$(R11_BASE_DIR)/6_final.odb,,$(R11_DIR)/1_synth.v,$(R12_DIR)/1_synth.v,$(R11_BASE_DIR)/reports/scan_chains.txt,r12,eco_end_)

r12-eco-patch: r11-eco r12-synth
	$(call functional_patch,$(R12_ECO_DIR),$(R11_ECO_DIR)/6_final.odb,,$(R11_DIR)/1_synth.v,$(R12_DIR)/1_synth.v,$(R11_ECO_DIR)/reports/scan_chains.txt,r12,eco_end_)

# Route the patched nets of the build folder $(1) with every other wire held, fill, and time the
# paths through them against the margin, with the SDC $(2). $(3) names the stage and its reports.
# $(4), $(5) and $(6), where given, name the stage that it follows (else patch), the patched
# database (else 6_1_patched.odb) and the result (else 6_final.odb and .def); $(7) are settings
# of the stage's own, such as its routing layers.
define functional_route
@$(PYTHON) flow/stage.py run --build $(1) $(3) --after $(or $(4),patch) --inputs flow/functional_eco.tcl flow/eco.tcl \
  flow/eco_route.tcl flow/hold_nets.py flow/nets_over_cells.py flow/load.tcl $(2) --settings $(R11_SETTINGS) R11_THREADS \
  --outputs $(1)/$(or $(6),6_final).odb $(1)/$(or $(6),6_final).def -- \
  env BUILD_DIR=$(1) SDC_FILE=$(2) ECO_TAG=$(3) $(if $(5),ECO_INPUT=$(5)) $(if $(6),ECO_OUTPUT=$(6)) $(7) ACQ_MODE=func \
  $(OPENROAD) -no_init -no_splash -exit -threads $(R11_THREADS) flow/functional_eco.tcl
endef

# Release 1.2's antenna diodes in the build folder $(1), on its routed functional ECO: a diode
# beside each macro input and each gate that a macro drives (flow/patch_database.py), with the
# nets that they join or cross routed in a functional route of their own, stage r12d
# (6_4_routed.odb). Stage slew then takes the wires off the nets that r12d's own timing finds
# over a slew or capacitance limit, and stage r12e routes them on Metal2 to Metal5 at once
# (6_final.odb): some data inputs of the ring memory, which run up to it from far off, miss the
# slew limit on Metal2 and Metal3 alone. Stage diodes moves each diode whose box lies on another
# net's Metal1 or Metal2 to the nearest clear free sites within DIODE_DISTANCE um
# (flow/diode_spots.py), so that r12d need not route that net again.
R12E_ROUTE_LAYERS ?= Metal2-Metal5
DIODE_DISTANCE ?= 20

define macro_diodes
@$(PYTHON) flow/stage.py run --build $(1) diodes --after r12 --inputs flow/patch_database.py flow/diode_spots.py \
  --settings FILL_CELLS ANTENNA_DIODE MACRO_HALO DIODE_DISTANCE --outputs $(1)/6_3_diodes.odb -- sh -c '\
  $(R11_PYTHON_DB) --database $(1)/6_2_routed.odb --macro-diodes --macro-halo $(MACRO_HALO) --prefix eco_end_ \
    --out $(1)/6_3_placed.odb --routes $(1)/reports/r12d_nets.txt --summary $(1)/reports/r12d_patch.json && \
  $(OPENROAD) -no_init -no_splash -exit -threads $(R11_THREADS) -python flow/diode_spots.py \
    --database $(1)/6_3_placed.odb --summary $(1)/reports/r12d_patch.json --routes $(1)/reports/r12d_nets.txt \
    --macro-halo $(MACRO_HALO) --distance $(DIODE_DISTANCE) --out $(1)/6_3_diodes.odb'
endef

define slew_nets
@$(PYTHON) flow/stage.py run --build $(1) slew --after r12d --inputs flow/reroute_nets.py \
  --settings FILL_CELLS --outputs $(1)/6_5_slew.odb -- \
  $(OPENROAD) -no_init -no_splash -exit -threads $(R11_THREADS) -python flow/reroute_nets.py \
  --database $(1)/6_4_routed.odb --report $(1)/reports/r12d_final_electrical.txt \
  --out $(1)/6_5_slew.odb --routes $(1)/reports/r12e_nets.txt --summary $(1)/reports/r12e_patch.json
endef

# Stream the layout of the build folder $(1) after the stage $(2)
define functional_gds
@$(PYTHON) flow/stage.py run --build $(1) gds --after $(2) --inputs flow/gds.py $(KLAYOUT_TECH) \
  $(KLAYOUT_MAP) $(CELL_GDS) $(MACRO_GDS) --settings $(GDS_SETTINGS) --outputs $(1)/6_final.gds -- \
  $(call stream,$(1))
endef

r11: r11-patch
	$(call functional_route,$(R11_BASE_DIR),$(SDC_FILE),r11)

r11-eco: r11-eco-patch eco-sources
	$(call functional_route,$(R11_ECO_DIR),$(ECO_SDC_FILE),r11)

r11-gds: r11
	$(call functional_gds,$(R11_BASE_DIR),r11)

r11-eco-gds: r11-eco
	$(call functional_gds,$(R11_ECO_DIR),r11)

r11-views: r11
	$(call views,$(R11_BASE_DIR),r11,$(SDC_FILE))

r11-eco-views: r11-eco eco-sources
	$(call views,$(R11_ECO_DIR),r11,$(ECO_SDC_FILE))

r12: r12-patch
	$(call functional_route,$(R12_BASE_DIR),$(SDC_FILE),r12,,,6_2_routed)
	$(call macro_diodes,$(R12_BASE_DIR))
	$(call functional_route,$(R12_BASE_DIR),$(SDC_FILE),r12d,diodes,6_3_diodes,6_4_routed)
	$(call slew_nets,$(R12_BASE_DIR))
	$(call functional_route,$(R12_BASE_DIR),$(SDC_FILE),r12e,slew,6_5_slew,,ECO_ROUTE_LAYERS=$(R12E_ROUTE_LAYERS))

r12-eco: r12-eco-patch eco-sources
	$(call functional_route,$(R12_ECO_DIR),$(ECO_SDC_FILE),r12,,,6_2_routed)
	$(call macro_diodes,$(R12_ECO_DIR))
	$(call functional_route,$(R12_ECO_DIR),$(ECO_SDC_FILE),r12d,diodes,6_3_diodes,6_4_routed)
	$(call slew_nets,$(R12_ECO_DIR))
	$(call functional_route,$(R12_ECO_DIR),$(ECO_SDC_FILE),r12e,slew,6_5_slew,,ECO_ROUTE_LAYERS=$(R12E_ROUTE_LAYERS))

r12-gds: r12
	$(call functional_gds,$(R12_BASE_DIR),r12e)

r12-eco-gds: r12-eco
	$(call functional_gds,$(R12_ECO_DIR),r12e)

r12-views: r12
	$(call views,$(R12_BASE_DIR),r12e,$(SDC_FILE))

r12-eco-views: r12-eco eco-sources
	$(call views,$(R12_ECO_DIR),r12e,$(ECO_SDC_FILE))

# A functional ECO's own count of touched cells and rerouted nets in the build folder $(2)
# against the database of the build folder $(1). Only nets whose connections changed, that touch a
# touched cell, or that the stage routed again because they cross a new cell may be rerouted.
# $(3) names the stages whose crossing nets are listed (the first names the report), and $(4) is
# the most touched cells. $(5), where given, starts the names
# of the antenna diodes that the ECO puts at macro pins, which are counted apart and must each be
# on a macro's net. FUNCTIONAL_CELL_LIMIT=10 and R12_CELL_LIMIT=10 show the count fail. Release
# 1.2's patch adds 96 cells and sweeps 37.
FUNCTIONAL_CELL_LIMIT ?= 120
R12_CELL_LIMIT ?= 140

define functional_cells
$(OPENROAD) -no_init -no_splash -exit -python flow/eco_cells.py --base $(1)/6_final.odb \
  --eco $(2)/6_final.odb --base-def $(1)/6_final.def --eco-def $(2)/6_final.def \
  --allowed $(foreach stage,$(3),$(2)/reports/$(stage)_crossing_nets.txt) --limit $(4) \
  --report $(2)/reports/$(firstword $(3))_cells.txt $(if $(5),--macro-diodes $(5))
endef

r11-cells: r11 r11-eco
	$(call functional_cells,$(BUILD_DIR),$(R11_BASE_DIR),r11,$(FUNCTIONAL_CELL_LIMIT))
	$(call functional_cells,$(ECO_DIR),$(R11_ECO_DIR),r11,$(FUNCTIONAL_CELL_LIMIT))

r12-cells: r12 r12-eco
	$(call functional_cells,$(R11_BASE_DIR),$(R12_BASE_DIR),r12 r12d r12e,$(R12_CELL_LIMIT),eco_end_macro_diode_)
	$(call functional_cells,$(R11_ECO_DIR),$(R12_ECO_DIR),r12 r12d r12e,$(R12_CELL_LIMIT),eco_end_macro_diode_)

r11-scan-sim: r11 r11-eco
	$(PYTHON) tests/scan_shift.py --odb $(R11_BASE_DIR)/6_final.odb --chains $(R11_BASE_DIR)/reports/scan_chains.txt \
	  --build $(VERIFY_DIR)/scan_r11 $(SCAN_SIM_ARGS)
	$(PYTHON) tests/scan_shift.py --odb $(R11_ECO_DIR)/6_final.odb --chains $(R11_ECO_DIR)/reports/scan_chains.txt \
	  --build $(VERIFY_DIR)/scan_eco_r11 $(SCAN_SIM_ARGS)

r12-scan-sim: r12 r12-eco
	$(PYTHON) tests/scan_shift.py --odb $(R12_BASE_DIR)/6_final.odb --chains $(R12_BASE_DIR)/reports/scan_chains.txt \
	  --build $(VERIFY_DIR)/scan_r12 $(SCAN_SIM_ARGS)
	$(PYTHON) tests/scan_shift.py --odb $(R12_ECO_DIR)/6_final.odb --chains $(R12_ECO_DIR)/reports/scan_chains.txt \
	  --build $(VERIFY_DIR)/scan_eco_r12 $(SCAN_SIM_ARGS)

r11-xcheck: r11-synth
	$(PYTHON) tests/xcheck.py --netlist $(R11_DIR)/1_synth.v --build $(VERIFY_DIR)/xcheck_r11 $(XCHECK_ARGS)

r12-xcheck: r12-synth
	$(PYTHON) tests/xcheck.py --netlist $(R12_DIR)/1_synth.v --build $(VERIFY_DIR)/xcheck_r12 $(XCHECK_ARGS)

# The views of the current release, 1.2, of both revisions
views: r12-views r12-eco-views

# The core and control clock balance of each revision's release 1.2 on its routed and extracted
# layout, at the slow and fast corner. CTRL_BALANCE_LIMIT=0.2 shows it pass.
BALANCE_BASE_DIR ?= $(R12_BASE_DIR)
BALANCE_ECO_DIR ?= $(R12_ECO_DIR)

balance: r12 r12-eco
	@failed=""; \
	for entry in "base $(BALANCE_BASE_DIR) $(SDC_FILE)" "eco $(BALANCE_ECO_DIR) $(ECO_SDC_FILE)"; do \
	  set -- $$entry; \
	  for corner in slow fast; do \
	    env BUILD_DIR=$$2 SDC_FILE=$$3 BALANCE_NAME=$$1 BALANCE_CORNER=$$corner BALANCE_ODB=$$2/6_final.odb \
	      $(OPENROAD_RUN) flow/clock_balance.tcl \
	      > $$2/reports/balance_$$corner.log 2>&1 || failed="$$failed $$1:$$corner"; \
	    grep '^balance:' $$2/reports/balance_$$corner.log || tail -n 5 $$2/reports/balance_$$corner.log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "balance: FAIL:$$failed"; exit 1; fi; \
	echo "balance: PASS"

# The stricter antenna deck of flow/antenna_strict.py on each revision's release 1.2 GDS, side by
# side, with the macros' own metal and gates. ANTENNA_BASE_DIR=build/acq_r11 and
# ANTENNA_ECO_DIR=build/acq_eco_r11, the 1.1 layouts without the macro diodes, show it fail.
ANTENNA_BASE_DIR ?= $(R12_BASE_DIR)
ANTENNA_ECO_DIR ?= $(R12_ECO_DIR)
ANTENNA_THREADS ?= 4

antenna: r12-gds r12-eco-gds
	@failed=""; \
	for entry in "base $(ANTENNA_BASE_DIR)" "eco $(ANTENNA_ECO_DIR)"; do \
	  set -- $$entry; mkdir -p $$2/reports; \
	  $(PYTHON) flow/antenna_strict.py --gds $$2/6_final.gds --top $(DESIGN) --def $$2/6_final.def \
	    --lef $(MACRO_LEF) --work $$2/antenna --threads $(ANTENNA_THREADS) > $$2/reports/antenna_strict.txt 2>&1 & \
	  eval "pid_$$1=$$!"; \
	done; \
	for entry in "base $(ANTENNA_BASE_DIR)" "eco $(ANTENNA_ECO_DIR)"; do \
	  set -- $$entry; \
	  eval "wait \$$pid_$$1" || failed="$$failed $$1"; \
	  echo "antenna: $$1 ($$2)"; grep -v '^antenna_strict: klayout' $$2/reports/antenna_strict.txt | tail -n 40; \
	done; \
	if [ -n "$$failed" ]; then echo "antenna: FAIL:$$failed"; exit 1; fi; \
	echo "antenna: PASS"

# Release 1.2: both revisions' 1.0 layouts, their 1.1 and 1.2 by the functional ECOs, the own
# checks and the sign-off of both 1.2 revisions (flow/release.sh). Each part's time since the start
# goes to build/logs/release_times.txt.
signoff:
	@sh flow/release.sh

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

.PHONY: route repair finish gds picture views signoff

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


.PHONY: r11-sources r11-synth r11-patch r11-eco-patch r11 r11-eco r11-gds r11-eco-gds r11-views \
        r11-eco-views r11-cells r11-scan-sim r11-xcheck r11-both

r11-sources:
	@$(PYTHON) flow/stage.py run --build $(R11_DIR) sources --inputs $(R11_PATCHES) $(DESIGN_JSON) $(RTL_FILES) \
	  tb/acq_tb.sv --outputs $(R11_SRC)/design.json -- sh -c 'rm -rf $(R11_SRC) && mkdir -p $(R11_SRC) && \
	  cp -r rtl tb $(DESIGN_JSON) $(R11_SRC)/ && \
	  for patch in $(R11_PATCHES); do patch -s -p1 -d $(R11_SRC) < $$patch || exit 1; done && \
	  sed -i -e "s|\"rtl/|\"$(R11_SRC)/rtl/|" -e "s|\"tb/|\"$(R11_SRC)/tb/|" $(R11_SRC)/design.json'

r11-synth: r11-sources
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(R11_DIR) RTL_FILES="$(R11_RTL_FILES)"

# Patch a revision's routed 1.0 database $(2) in the build folder $(1), with the options $(3):
# the changed registers' cones of the corrected netlist, cut where a signal equals one that the
# database has, the dead gates swept and the new cells legalized with every other cell locked.
# The patched netlist must then equal the corrected one.
define r11_patch
@$(PYTHON) flow/stage.py run --build $(1) patch --inputs flow/patch_netlist.py flow/patch_database.py \
  $(BUILD_DIR)/1_synth.v $(R11_DIR)/1_synth.v $(BUILD_DIR)/reports/scan_chains.txt $(2) \
  --settings SLOW_LIBS FILL_CELLS ANTENNA_DIODE TIE_HIGH TIE_LOW \
  --outputs $(1)/6_1_patched.odb $(1)/reports/scan_chains.txt -- sh -c '\
  mkdir -p $(1)/patch $(1)/reports && \
  $(R11_PYTHON_DB) --database $(2) --netlist $(1)/patch/database.v && \
  $(PYTHON) flow/patch_netlist.py make --old $(BUILD_DIR)/1_synth.v --new $(R11_DIR)/1_synth.v \
    --database $(1)/patch/database.v --database-exclude "port scan_out\[\d+\]" --out $(1)/patch/patch.json \
    --work $(1)/patch/make && \
  $(R11_PYTHON_DB) --database $(2) --patch $(1)/patch/patch.json --out $(1)/6_1_patched.odb \
    --netlist $(1)/patch/patched.v --routes $(1)/reports/r11_nets.txt --summary $(1)/reports/r11_patch.json \
    --chains $(BUILD_DIR)/reports/scan_chains.txt --chains-out $(1)/reports/scan_chains.txt $(3) && \
  $(PYTHON) flow/patch_netlist.py compare --gold $(R11_DIR)/1_synth.v --gate $(1)/patch/patched.v \
    --tie scan_en=0 test_mode=0 --exclude "port scan_out\[\d+\]" --gate-only ".*/SC[DE]" --held-at SCE=0 \
    --expect-equal --work $(1)/patch/compare'
endef
R11_PYTHON_DB = $(OPENROAD) -no_init -no_splash -exit -threads $(R11_THREADS) -python flow/patch_database.py

r11-patch: finish synth r11-synth
	$(call r11_patch,$(R11_BASE_DIR),$(BUILD_DIR)/6_final.odb)

r11-eco-patch: eco synth r11-synth
	$(call r11_patch,$(R11_ECO_DIR),$(ECO_DIR)/6_final.odb,--move-diode rpt_ready)

# Route the patched nets of the build folder $(1) with every other wire held, fill, and time the
# paths through them against the margin, with the SDC $(2)
define r11_route
@$(PYTHON) flow/stage.py run --build $(1) r11 --after patch --inputs eco/abort/acq_r11.tcl flow/eco.tcl \
  flow/eco_route.tcl flow/hold_nets.py flow/nets_over_cells.py flow/load.tcl $(2) --settings $(R11_SETTINGS) R11_THREADS \
  --outputs $(1)/6_final.odb $(1)/6_final.def -- \
  env BUILD_DIR=$(1) SDC_FILE=$(2) ACQ_MODE=func $(OPENROAD) -no_init -no_splash -exit -threads $(R11_THREADS) \
  eco/abort/acq_r11.tcl
endef

r11: r11-patch
	$(call r11_route,$(R11_BASE_DIR),$(SDC_FILE))

r11-eco: r11-eco-patch eco-sources
	$(call r11_route,$(R11_ECO_DIR),$(ECO_SDC_FILE))

r11-gds: r11
	@$(PYTHON) flow/stage.py run --build $(R11_BASE_DIR) gds --after r11 --inputs flow/gds.py $(KLAYOUT_TECH) \
	  $(KLAYOUT_MAP) $(CELL_GDS) $(MACRO_GDS) --settings $(GDS_SETTINGS) --outputs $(R11_BASE_DIR)/6_final.gds -- \
	  $(call stream,$(R11_BASE_DIR))

r11-eco-gds: r11-eco
	@$(PYTHON) flow/stage.py run --build $(R11_ECO_DIR) gds --after r11 --inputs flow/gds.py $(KLAYOUT_TECH) \
	  $(KLAYOUT_MAP) $(CELL_GDS) $(MACRO_GDS) --settings $(GDS_SETTINGS) --outputs $(R11_ECO_DIR)/6_final.gds -- \
	  $(call stream,$(R11_ECO_DIR))

r11-views: r11
	$(call views,$(R11_BASE_DIR),r11,$(SDC_FILE))

r11-eco-views: r11-eco eco-sources
	$(call views,$(R11_ECO_DIR),r11,$(ECO_SDC_FILE))

# The functional ECO's own count of touched cells and rerouted nets for each revision against
# its 1.0 database. Only nets whose connections changed, that touch a touched cell, or that the
# stage routed again because they cross a new cell may be rerouted. R11_CELL_LIMIT=10 shows the
# count fail.
R11_CELL_LIMIT ?= 120

r11-cells: r11 r11-eco
	$(OPENROAD) -no_init -no_splash -exit -python flow/eco_cells.py --base $(BUILD_DIR)/6_final.odb \
	  --eco $(R11_BASE_DIR)/6_final.odb --base-def $(BUILD_DIR)/6_final.def --eco-def $(R11_BASE_DIR)/6_final.def \
	  --allowed $(R11_BASE_DIR)/reports/r11_crossing_nets.txt --limit $(R11_CELL_LIMIT) \
	  --report $(R11_BASE_DIR)/reports/r11_cells.txt
	$(OPENROAD) -no_init -no_splash -exit -python flow/eco_cells.py --base $(ECO_DIR)/6_final.odb \
	  --eco $(R11_ECO_DIR)/6_final.odb --base-def $(ECO_DIR)/6_final.def --eco-def $(R11_ECO_DIR)/6_final.def \
	  --allowed $(R11_ECO_DIR)/reports/r11_crossing_nets.txt --limit $(R11_CELL_LIMIT) \
	  --report $(R11_ECO_DIR)/reports/r11_cells.txt

r11-scan-sim: r11 r11-eco
	$(PYTHON) tests/scan_shift.py --odb $(R11_BASE_DIR)/6_final.odb --chains $(R11_BASE_DIR)/reports/scan_chains.txt \
	  --build $(VERIFY_DIR)/scan_r11 $(SCAN_SIM_ARGS)
	$(PYTHON) tests/scan_shift.py --odb $(R11_ECO_DIR)/6_final.odb --chains $(R11_ECO_DIR)/reports/scan_chains.txt \
	  --build $(VERIFY_DIR)/scan_eco_r11 $(SCAN_SIM_ARGS)

r11-xcheck: r11-synth
	$(PYTHON) tests/xcheck.py --netlist $(R11_DIR)/1_synth.v --build $(VERIFY_DIR)/xcheck_r11 $(XCHECK_ARGS)

# The views of the current release, 1.1, of both revisions
views: r11-views r11-eco-views

# Release 1.1: both revisions' 1.0 layouts, their 1.1 by the functional ECO, the own checks of
# both releases and the sign-off of both 1.1 revisions (flow/release.sh). Each part's time since
# the start goes to build/logs/release_times.txt.
signoff:
	@sh flow/release.sh

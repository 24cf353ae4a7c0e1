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
	@$(STAGE) floorplan --after synth --inputs flow/floorplan.tcl $(OPENROAD_SHARED) $(PIN_FILE) $(SDC_FILE) \
	  --settings $(FLOORPLAN_SETTINGS) --outputs $(BUILD_DIR)/2_1_floorplan.odb -- \
	  $(OPENROAD_RUN) flow/floorplan.tcl
	@$(MAKE) --no-print-directory pdn

pdn:
	@$(STAGE) pdn --after floorplan --inputs flow/pdn.tcl $(OPENROAD_SHARED) \
	  --settings $(PDN_SETTINGS) --outputs $(BUILD_DIR)/2_2_pdn.odb -- \
	  $(OPENROAD_RUN) flow/pdn.tcl

place: floorplan
	@$(STAGE) place --after pdn --inputs flow/place.tcl flow/layout_image.py $(OPENROAD_SHARED) $(SDC_FILE) \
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
	@$(STAGE) route --after cts --inputs flow/route.tcl $(OPENROAD_SHARED) $(SDC_FILE) \
	  --settings $(ROUTE_SETTINGS) --outputs $(BUILD_DIR)/5_1_grt.odb $(BUILD_DIR)/5_2_route.odb -- \
	  $(OPENROAD_RUN) flow/route.tcl

# Repair timing on the routed layout, timed in the functional mode as sign-off times it
repair: route
	@$(STAGE) repair --after route --inputs flow/repair.tcl $(OPENROAD_SHARED) $(SDC_FILE) $(RCX_RULES) \
	  --settings $(REPAIR_SETTINGS) --outputs $(BUILD_DIR)/5_3_repair.odb -- \
	  env ACQ_MODE=func $(OPENROAD_RUN) flow/repair.tcl

finish: repair
	@$(STAGE) finish --after repair --inputs flow/finish.tcl $(OPENROAD_SHARED) \
	  --settings $(FINISH_SETTINGS) --outputs $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.def -- \
	  $(OPENROAD_RUN) flow/finish.tcl

gds: finish
	@$(STAGE) gds --after finish --inputs flow/gds.py $(KLAYOUT_TECH) $(KLAYOUT_MAP) $(CELL_GDS) $(MACRO_GDS) \
	  --settings $(GDS_SETTINGS) --outputs $(BUILD_DIR)/6_final.gds -- \
	  $(PYTHON_EXE) flow/gds.py --def $(BUILD_DIR)/6_final.def --design $(DESIGN) --lyt $(KLAYOUT_TECH) \
	  --map $(KLAYOUT_MAP) --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --gds $(CELL_GDS) $(MACRO_GDS) \
	  --out $(BUILD_DIR)/6_final.gds

# Picture of the routed metals, copied to runs/ by hand for a run that is recorded
picture: gds
	$(PYTHON_EXE) flow/gds_image.py $(BUILD_DIR)/6_final.gds $(BUILD_DIR)/reports/route.png 1200 \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# Each corner is written in a session of its own, in the functional mode
views: finish
	@$(foreach corner,$(VIEW_CORNERS),$(STAGE) views_$(corner) --after finish \
	  --inputs flow/views.tcl $(SDC_FILE) $(RCX_RULES) --settings $(VIEW_SETTINGS) \
	  --outputs $(BUILD_DIR)/views/$(DESIGN)_$(corner).lib $(BUILD_DIR)/views/$(DESIGN)_$(corner).spef \
	  $(if $(filter slow,$(corner)),$(addprefix $(BUILD_DIR)/views/$(DESIGN),.lef .v .sdc)) -- \
	  env VIEW_CORNER=$(corner) ACQ_MODE=$(VIEW_MODE) $(OPENROAD_RUN) flow/views.tcl &&) true

# Build everything from the RTL to the GDS and the views, run the project's own checks, then sign
# off. A failing own check is reported and the sign-off still runs, so that every miss is seen.
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS = check clocks xcheck scan-sim

signoff: gds views
	@failed=""; \
	for target in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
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

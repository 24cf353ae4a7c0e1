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

.PHONY: synth floorplan pdn place check ci clean-flow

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

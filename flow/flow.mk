# Flow settings

# Design and kit
DESIGN ?= acq
DESIGN_JSON ?= design.json
BUILD_DIR ?= build/acq
SDC_FILE ?= constraints/acq.sdc
NUM_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO ?= RM_IHPSG13_1P_512x64_c2_bm_bist

# The SRAM views come from the kit, because the flow platform's slow Liberty gives A_DOUT a
# max_capacitance of 6.4e-14 pF, which stops repair_design (RSZ-0169).
MACRO_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACRO_LEF ?= $(MACRO_DIR)/lef/$(MACRO).lef
SLOW_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(MACRO_DIR)/lib/$(MACRO)_slow_1p08V_125C.lib
FAST_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $(MACRO_DIR)/lib/$(MACRO)_fast_1p32V_m55C.lib
RC_TCL ?= $(PLATFORM_DIR)/setRC.tcl

# Synthesis
CLOCK_PERIOD_PS ?= 8696
ABC_SCRIPT ?= flow/abc.script
ABC_DRIVER ?= sg13g2_buf_4
ABC_LOAD_FF ?= 6
TIE_HIGH ?= sg13g2_tiehi L_HI
TIE_LOW ?= sg13g2_tielo L_LO
DONT_USE_CELLS ?= sg13g2_sighold sg13g2_decap_4 sg13g2_decap_8 \
                  sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 \
                  sg13g2_antennanp sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                  sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 \
                  sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
SYNTH_SETTINGS = DESIGN CLOCK_PERIOD_PS ABC_SCRIPT ABC_DRIVER ABC_LOAD_FF TIE_HIGH TIE_LOW \
                 DONT_USE_CELLS SLOW_LIBS

# Floorplan
CORE_WIDTH ?= 4720
CORE_HEIGHT ?= 1165
DIE_MARGIN ?= 10
MACRO_GAP_MIN ?= 60
MACRO_HALO ?= 10
PIN_FILE ?= flow/pins.cfg
PIN_END_MARGIN ?= 5
MIN_ROUTING_LAYER ?= Metal2
MAX_ROUTING_LAYER ?= Metal5
FLOORPLAN_SETTINGS = DESIGN TECH_LEF CELL_LEF MACRO_LEF SLOW_LIBS SDC_FILE CORE_WIDTH CORE_HEIGHT \
                     DIE_MARGIN MACRO_GAP_MIN MACRO_HALO PIN_FILE PIN_END_MARGIN \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS

# Power grid
SUPPLY_PIN_LAYER ?= TopMetal1
RAIL_WIDTH ?= 0.44
MACRO_M5_WIDTH ?= 2.2
MACRO_M5_PITCH ?= 18
MACRO_M5_OFFSET ?= 4
STRAP_TM1_WIDTH ?= 4.0
STRAP_TM1_PITCH ?= 80
STRAP_TM1_OFFSET ?= 20
PDN_SETTINGS = SUPPLY_PIN_LAYER RAIL_WIDTH MACRO_M5_WIDTH MACRO_M5_PITCH MACRO_M5_OFFSET \
               STRAP_TM1_WIDTH STRAP_TM1_PITCH STRAP_TM1_OFFSET

# Placement
PLACE_DENSITY ?= 0.55
TIE_FANOUT ?= 8
PLACE_SETTINGS = PLACE_DENSITY TIE_FANOUT TIE_LOW TIE_HIGH NUM_THREADS RC_TCL SDC_FILE

# Floorplan check
UTILIZATION_MIN ?= 48
UTILIZATION_MAX ?= 56
SCAN_CELLS ?= sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1

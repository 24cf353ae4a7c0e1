# Core and control clock balance

# Load one corner only, as sign-off does, because with two corners loaded a divided clock takes
# the slow corner's latency up to its divider at the fast one too
set corner $::env(BALANCE_CORNER)
set flow_corners [list $corner]
source flow/load.tcl
read_db $::env(BALANCE_ODB)

# Extract with the platform's rules, scaled to the corner as for the views
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set scale $::env(RC_SCALE_[string toupper $corner])
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale

# Timing takes the extracted parasitics only once they are read back
set spef $::env(BUILD_DIR)/reports/balance_$::env(BALANCE_NAME)_$corner.spef
write_spef $spef
read_spef $spef

# Read the constraints with the tree built
set ::clock_tree_built 1
read_constraints

# Compare the mean register arrivals with sign-off's own measure
set core [mean_clock_arrival core_clk $corner]
set ctrl [mean_clock_arrival ctrl_clk $corner]
set difference [expr { $core - $ctrl }]
set limit $::env(CTRL_BALANCE_LIMIT)
set verdict [expr { abs($difference) <= $limit ? "PASS" : "FAIL" }]
puts [format "balance: %s %s core_clk %.3f ns ctrl_clk %.3f ns difference %+.3f ns limit %.3f ns %s" \
  $::env(BALANCE_NAME) $corner $core $ctrl $difference $limit $verdict]
if { $verdict eq "FAIL" } {
  exit 1
}

# Hand-off views of acq

set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set views $build/views
set reports $build/reports
file mkdir $views $reports

# Load one corner only, because a Liberty view written with several corners loaded takes the
# slow corner's clock-to-output at the fast corner too
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $build/6_final.odb

# Extract with the platform's rules. They are nominal only, so the corner scales them by the
# spread of the kit's own maximum and minimum rule sets.
set scale $::env(RC_SCALE_[string toupper $corner])
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
puts "flow: wrote $views/${design}_$corner.spef (RC x $scale)"

# Hold back the SDC's driving cells while the Liberty view is written, because the model would
# count the clock port's driver into every arc. They are set again before timing is reported.
set ::clock_tree_built 1
set drivers {}
rename set_driving_cell sdc_driving_cell
proc set_driving_cell { args } {
  lappend ::drivers $args
}
read_sdc $::env(SDC_FILE)
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts "flow: wrote $views/${design}_$corner.lib"
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell
foreach driver $drivers {
  set_driving_cell {*}$driver
}

# Report timing on the extracted layout
set summary $reports/views_${corner}_summary.txt
tee -file $summary { report_worst_slack -max -digits 3 }
tee -append -file $summary { report_tns -digits 3 }
tee -append -file $summary { report_worst_slack -min -digits 3 }
tee -append -file $summary { report_tns -min -digits 3 }
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/views_${corner}_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/views_${corner}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/views_${corner}_electrical.txt

# Write the abstract and the netlist once, from the slow session
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $views/$design.v
  puts "flow: wrote $views/$design.lef and $views/$design.v"
}

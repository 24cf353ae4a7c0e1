# Routed timing repair of acq

set flow_corners {slow fast}
source flow/load.tcl
read_db $build/5_2_route.odb
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach { layer adjustment } $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $::env(DONT_USE_CELLS)

# Keep the weakest buffer out of routed repair, because a repeater sized on estimated wires
# drove 160 fF into macro inputs at 1.36 ns of slew once the wires were extracted
set_dont_use $::env(REPAIR_DONT_USE)
set block [ord::get_db_block]
set reports $build/reports
set parasitics $build/repair
file mkdir $parasitics
set start [clock seconds]
set stage_name repair
source flow/eco.tcl
source flow/detail.tcl

# Time the routed layout in the functional mode, with port budgets that follow the tree
extract_corners routed
set ::clock_tree_built 1
read_constraints
set summary [report_corners before]

# Keep the routed layout when both corners already meet setup with its margin, hold and the
# electrical limits
set misses [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count] }]
foreach corner $flow_corners {
  set scene [sta::find_scene $corner]
  if { 1e9 * [sta::worst_slack_scene $scene max] < $::env(REPAIR_SETUP_MARGIN) \
    || [sta::worst_slack_scene $scene min] < 0 } {
    incr misses
  }
}
if { $misses == 0 } {
  lappend summary "no repair needed, routed layout kept"
  set channel [open $reports/repair_summary.txt w]
  puts $channel [join $summary \n]
  close $channel
  file copy -force $build/5_2_route.odb $build/5_3_repair.odb
  puts "repair: no repair needed, copied $build/5_2_route.odb"
  exit
}

# Repair slews and loads, then setup, hold with a margin, and setup once more, because hold
# buffers can land on paths that the first setup pass has closed
eco_begin
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)

# Repair slews once more, because a hold buffer can drive a long wire into a macro input
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
puts [format "repair: timing repair done after %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

# Legalize the new and resized cells, and route again
eco_legalize
lassign [eco_changes $reports/repair_changes.txt] line touched
lappend summary $line
eco_route $touched repair
lappend summary $::route_summary

# Write the repaired layout before extraction, which drops the router's patches (17,052 Metal2
# minimum-area markers at sign-off when it was written after)
write_db $build/5_3_repair.odb
puts "repair: wrote $build/5_3_repair.odb"

# Time the repaired layout. The SDC is read again because rerouted clock wires move the mean
# clock arrival that the port budgets follow.
extract_corners repaired
read_constraints
lappend summary {*}[report_corners after]
set channel [open $reports/repair_summary.txt w]
puts $channel [join $summary \n]
close $channel
report_design_area
puts [format "repair: done after %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

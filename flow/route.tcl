# Routing of acq

set flow_corners {slow fast}
source flow/load.tcl
read_db $build/4_2_cts.odb
set ::clock_tree_built 1
read_constraints
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Keep the weakest buffer out of routed repair, because a repeater sized on estimated wires
# drove 160 fF into macro inputs at 1.36 ns of slew once the wires were extracted
set_dont_use $::env(REPAIR_DONT_USE)
set reports $build/reports

# Set the signal layers and their global-route adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach { layer adjustment } $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Buffer every data port, so that no flop or gate meets a block pin directly
buffer_ports -inputs -outputs
detailed_placement
check_placement -verbose

# Route globally. Without -allow_congestion the router stops on overflow, so detailed routing
# never starts on a congested guide.
set start [clock seconds]
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports/route_congestion.rpt -verbose
puts [format "flow: global route took %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

# Report timing on the global routes at both corners
proc report_global_route { name } {
  estimate_parasitics -global_routing
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts [format "flow: %s %s %s worst %.3f ns total %.3f ns" $name $corner \
        [expr { $side eq "max" ? "setup" : "hold" }] \
        [expr { 1e9 * [sta::worst_slack_scene $scene $side] }] \
        [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene $side] }]]
    }
  }
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 \
    > $::reports/global_route_${name}_setup.txt
  report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $::reports/global_route_${name}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::reports/global_route_${name}_electrical.txt
}
report_global_route before

# Repair slews and loads with margins on the global routes. The margins cover the macros' input
# slew limits, which at the fast corner are 0.38 ns against 0.595 ns at the slow one.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt

# Repair setup, then hold at both corners with a margin, and setup again after the hold buffers
estimate_parasitics -global_routing
repair_timing -setup -repair_tns $::env(ROUTE_REPAIR_TNS) -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
repair_timing -setup -repair_tns $::env(ROUTE_REPAIR_TNS) -setup_margin $::env(ROUTE_SETUP_MARGIN)

# Repair slews once more, because hold buffers can drive long wires into macro inputs
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
check_placement -verbose
report_global_route after
puts [format "flow: global route and repair took %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

# Protect long nets with diodes and legalize them
check_antennas -report_file $reports/global_route_antennas.txt
repair_antennas $::env(ANTENNA_DIODE) -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
set diodes [llength [get_cells -quiet -filter "ref_name == $::env(ANTENNA_DIODE)" *]]
puts "flow: $diodes antenna diodes after global route"
write_guides $build/route.guide
write_db $build/5_1_grt.odb
puts "flow: wrote $build/5_1_grt.odb"

# Route in detail
set start [clock seconds]
set route_options [list -output_drc $reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_options
puts [format "flow: detailed route took %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

# Repair what the routed wires still break, and route again
for { set round 1 } { $round <= $::env(ANTENNA_ROUNDS) } { incr round } {
  if { ![check_antennas] } {
    break
  }
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
  detailed_route {*}$route_options
  puts "flow: antenna round $round done"
}

# Stop on antennas, router markers or open nets
set antenna_nets [check_antennas -report_file $reports/route_antennas.txt]
set markers 0
if { [file exists $reports/route_drc.rpt] } {
  set markers [llength [regexp -all -inline {violation type:} [read [set channel [open $reports/route_drc.rpt]]]]]
  close $channel
}
set open_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
    && [$net getWire] eq "NULL" } {
    incr open_nets
  }
}
puts "flow: $antenna_nets antenna nets, $markers router markers, $open_nets unrouted nets"
if { $antenna_nets || $markers || $open_nets } {
  write_db $build/5_2_route_failed.odb
  error "routing is not clean (see $reports/route_antennas.txt and $reports/route_drc.rpt)"
}

write_db $build/5_2_route.odb
puts "flow: wrote $build/5_2_route.odb"

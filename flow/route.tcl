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

# Buffer every data port, so that no flop or gate meets a block pin directly. Each buffer is
# named after its port, so that an ECO can name the ones it moves.
buffer_ports -inputs -outputs
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { [llength [$net getITerms]] != 1 } {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    $inst rename "port_[regsub -all {[^A-Za-z0-9_]} [string map {\] {}} [$bterm getName]] _]"
  }
}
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
source flow/detail.tcl
route_in_detail route
write_db $build/5_2_route.odb
puts "flow: wrote $build/5_2_route.odb"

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

# Extract with the platform's rules and scale them for each corner as for the hand-off views.
# adjust_rc sets the factor against the nominal values and keeps it across extractions, so it
# is set back to 1 before each extraction.
define_process_corner -ext_model_index 0 X
proc extract_corners { name } {
  adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner $::flow_corners {
    set scale $::env(RC_SCALE_[string toupper $corner])
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $::parasitics/${name}_$corner.spef
    read_spef -corner $corner $::parasitics/${name}_$corner.spef
  }
  puts [format "repair: extracted %s at %s after %.1f min" $name $::flow_corners \
    [expr { ([clock seconds] - $::start) / 60.0 }]]
}

# Write the worst paths and the slack of each corner, and return the slack figures
proc report_corners { name } {
  set figures {}
  foreach corner $::flow_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
      -digits 3 > $::reports/repair_${name}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 \
      > $::reports/repair_${name}_hold_$corner.txt
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set line [format "%s %s %s worst %.3f ns total %.3f ns" $name $corner \
        [expr { $side eq "max" ? "setup" : "hold" }] \
        [expr { 1e9 * [sta::worst_slack_scene $scene $side] }] \
        [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene $side] }]]
      puts "repair: $line"
      lappend figures $line
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/repair_${name}_electrical.txt
  return $figures
}

# Time the routed layout in the functional mode, with port budgets that follow the tree
extract_corners routed
set ::clock_tree_built 1
read_constraints
set summary [report_corners before]

# Keep the routed layout when both corners already meet timing and the electrical limits,
# because a repair here costs a whole detailed route
set misses [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count] }]
foreach corner $flow_corners {
  foreach side {max min} {
    if { [sta::worst_slack_scene [sta::find_scene $corner] $side] < 0 } {
      incr misses
    }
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

# Note every cell's master and place before the edits
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair slews and loads, then setup, hold with a margin, and setup once more, because hold
# buffers can land on paths that the first setup pass has closed
global_route -start_incremental
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)

# Repair slews once more, because a hold buffer can drive a long wire into a macro input
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
puts [format "repair: timing repair done after %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

# Lock the unchanged cells so that legalization moves only new and resized ones
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName] \
    && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Count the cells added, removed, resized and moved
set added 0
set resized 0
set moved 0
set kinds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $cells $name] } {
    incr added
    dict incr kinds "[regsub {[0-9_]+$} $name {}] [[$inst getMaster] getName]"
    continue
  }
  lassign [dict get $cells $name] master location orient
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
  } elseif { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
    incr moved
  }
}
set removed 0
dict for { name entry } $cells {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
set line "cells added $added, resized $resized, moved $moved, removed $removed"
puts "repair: $line"
lappend summary $line
dict for { kind count } $kinds {
  puts "repair: added $count x $kind"
}

# Take the wires off every net and route the whole block again from its guides. A detailed
# route in a new session reroutes every net anyway, and kept wires then clash with the new
# ones (550,801 markers after the first pass on an earlier layout). Saved wires that turn at
# an extended point also stop the router with DRT-1010.
set unwired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { ![$net isSpecial] && $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr unwired
  }
}
puts "repair: $unwired wires removed"
global_route -end_incremental -congestion_report_file $reports/repair_congestion.rpt

# Route in detail
set route_options [list -output_drc $reports/repair_drc.rpt -output_maze $build/logs/repair_maze.log \
  -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_options
puts [format "repair: detailed route done after %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

# Repair antennas that the new wires break, and route again
for { set round 1 } { $round <= $::env(ANTENNA_ROUNDS) } { incr round } {
  if { ![check_antennas] } {
    break
  }
  repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
  detailed_route {*}$route_options
  puts "repair: antenna round $round done"
}

# Stop on antennas, router markers or open nets
set antenna_nets [check_antennas -report_file $reports/repair_antennas.txt]
set markers 0
if { [file exists $reports/repair_drc.rpt] } {
  set markers [llength [regexp -all -inline {violation type:} [read [set channel [open $reports/repair_drc.rpt]]]]]
  close $channel
}
set open_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
    && [$net getWire] eq "NULL" } {
    incr open_nets
  }
}
set line "$antenna_nets antenna nets, $markers router markers, $open_nets unrouted nets"
puts "repair: $line"
lappend summary $line
if { $antenna_nets || $markers || $open_nets } {
  write_db $build/5_3_repair_failed.odb
  error "routing after repair is not clean (see $reports/repair_antennas.txt and $reports/repair_drc.rpt)"
}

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

# Clock trees of acq

# Read both corners' libraries under their corner names. load.tcl is then given no library
# list, because it reads the slow views without a corner, which OpenSTA refuses once two
# corners exist.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
set slow_libs $::env(SLOW_LIBS)
set ::env(SLOW_LIBS) {}
source flow/load.tcl
set ::env(SLOW_LIBS) $slow_libs

read_db $build/4_1_scan.odb
read_constraints
check_constraints cts
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set start [clock seconds]

# Disconnect the macro clock pins, which are hung on early points after the tree is built
set macro_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set pin [$inst findITerm A_CLK]
    lappend macro_clocks [list $inst [$pin getNet]]
    $pin disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins set aside"

# Find the centre band between the two macro rows and the part of it east of the score store
set core [$block getCoreArea]
set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
set band_low [$core yMin]
set band_high [$core yMax]
set trunk_west [$core xMin]
foreach entry $macro_clocks {
  set box [[lindex $entry 0] getBBox]
  if { [$box yMax] < $core_middle } {
    set band_low [expr { max($band_low, [$box yMax]) }]
  } elseif { [$box yMin] > $core_middle } {
    set band_high [expr { min($band_high, [$box yMin]) }]
  } else {
    set trunk_west [expr { max($trunk_west, [$box xMax] + round($::env(MACRO_HALO) * $dbu)) }]
  }
}
set band_y [expr { ($band_low + $band_high) / 2 }]
set trunk_width [expr { [$core xMax] - $trunk_west }]
puts [format "cts: trunk along y = %.1f um from x = %.1f um" [expr { $band_y / double($dbu) }] \
  [expr { $trunk_west / double($dbu) }]]

# Place a trunk buffer driven from a net and return its output net
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set trunk_count 0
set trunk_nodes {}
proc trunk_buffer { input_net x y } {
  set name "clock_trunk_[incr ::trunk_count]"
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $net setSigType CLOCK
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  lappend ::trunk_nodes [list $x $y $net]
  return $net
}

# Run a trunk leg across to x1 and then up or down to y1, with repeaters at most TRUNK_SPAN apart
proc trunk_leg { net x0 y0 x1 y1 } {
  set run_x [expr { abs($x1 - $x0) }]
  set length [expr { $run_x + abs($y1 - $y0) }]
  set pieces [expr { max(1, int(ceil($length / ($::env(TRUNK_SPAN) * $::dbu)))) }]
  for { set piece 1 } { $piece <= $pieces } { incr piece } {
    set along [expr { $length * $piece / double($pieces) }]
    if { $along <= $run_x } {
      set x [expr { $x0 + ($x1 > $x0 ? $along : -$along) }]
      set y $y0
    } else {
      set x $x1
      set y [expr { $y0 + ($y1 > $y0 ? $along - $run_x : $run_x - $along) }]
    }
    set net [trunk_buffer $net $x $y]
  }
  return $net
}

# Take every load off the core clock port
set port_net [[$block findBTerm core_clk] getNet]
set core_loads [$port_net getITerms]
foreach iterm $core_loads {
  $iterm disconnect
}

# Carry the clock from the west pin to the middle of the band
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set root_x [expr { [$core xMin] + round(2 * $dbu) }]
set net [trunk_buffer $port_net $root_x $pin_y]
set middle_x [expr { $trunk_west + $trunk_width / 2 }]
set net [trunk_leg $net $root_x $pin_y $middle_x $band_y]
set root_leg $trunk_nodes
set levels [list [list [list $middle_x $net]]]

# Split the trunk in halves along the band until it has TRUNK_TAPS taps
set span [expr { $trunk_width / 2.0 }]
while { [llength [lindex $levels end]] < $::env(TRUNK_TAPS) } {
  set span [expr { $span / 2 }]
  set level {}
  foreach node [lindex $levels end] {
    lassign $node x net
    foreach side {-1 1} {
      set child_x [expr { $x + $side * $span }]
      lappend level [list $child_x [trunk_leg $net $x $band_y $child_x $band_y]]
    }
  }
  lappend levels $level
}
set taps [lindex $levels end]
set branches [lindex $levels end-1]
puts "cts: trunk of $trunk_count buffers, [llength $levels] levels, [llength $taps] taps"

# Return the node of a level nearest to x
proc nearest { nodes x } {
  set best [lindex $nodes 0]
  foreach node $nodes {
    if { abs([lindex $node 0] - $x) < abs([lindex $best 0] - $x) } {
      set best $node
    }
  }
  return [lindex $best 1]
}

# Hang flops on the nearest tap and clock gates one level up, beside the taps, so that a
# gated tree starts as early as a tap's tree
set gates {}
foreach iterm $core_loads {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [[$inst getMaster] getName] eq $::env(CLOCK_GATE) } {
    $iterm connect [nearest $branches $x]
    lappend gates $inst
  } else {
    $iterm connect [nearest $taps $x]
  }
}

# Put a buffer between a net's driver and all its loads, and return the buffer's output net
set appended 0
proc append_buffer { net master x y } {
  set name "clock_append_[incr ::appended]"
  set inst [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $output
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  return $output
}

# Give each gated clock that also feeds further gates a strong driver and a buffer for its
# flops, so that the inner gates sit at the same depth as that buffer
set leaf_nets {}
while { [llength $gates] } {
  set gate [lindex $gates 0]
  set gates [lrange $gates 1 end]
  set gated_net [[$gate findITerm GCLK] getNet]
  set inner {}
  set flops {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE) } {
      lappend inner [$iterm getInst]
    } else {
      lappend flops $iterm
    }
  }
  if { [llength $inner] == 0 } {
    lappend leaf_nets $gated_net
    continue
  }
  set box [$gate getBBox]
  set drive_net [append_buffer $gated_net $trunk_master [$box xMin] [$box yMin]]
  set name "[$gated_net getName]_flops"
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set flop_net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $drive_net
  [$buffer findITerm X] connect $flop_net
  $flop_net setSigType CLOCK
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $flop_net
  }
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend leaf_nets $flop_net
  lappend gates {*}$inner
}
set clock_nets [list [[$block findBTerm ctrl_clk] getNet] [[$block findBTerm smp_clk] getNet]]
foreach node $taps {
  lappend clock_nets [lindex $node 1]
}
foreach net $leaf_nets {
  lappend clock_nets $net
}

# Note the registers of each core leaf tree, to balance the trees against each other
set leaf_registers {}
foreach net [lrange $clock_nets 2 end] {
  set names {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend names [[$iterm getInst] getName]
    }
  }
  dict set leaf_registers [$net getName] $names
}

# Legalize the trunk before the leaf trees are built from it
detailed_placement

# Build the leaf trees below the taps, the gates and the other two clock ports. The kit's
# fanout limit of 8 holds on clock nets too.
set clock_names {}
foreach net $clock_nets {
  lappend clock_names [$net getName]
}
clock_tree_synthesis -clk_nets [join $clock_names " "] -root_buf $::env(TRUNK_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -apply_ndr none
repair_clock_nets
puts [format "cts: leaf trees built after %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

# Hang the macro clock pins back on early points, each through a buffer next to that point,
# because the macros need about 1 ns of hold on address and data at the slow corner. Ungated
# macros take the nearest repeater of the root leg, gated ones their gate's output.
set macro_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
foreach entry $macro_clocks {
  lassign $entry inst old_net
  set pin [$inst findITerm A_CLK]
  set box [$pin getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [$box yMin]
  if { [llength [$old_net getBTerms]] } {
    set best ""
    foreach node $root_leg {
      lassign $node node_x node_y node_net
      set distance [expr { abs($node_x - $x) + abs($node_y - $y) }]
      if { $best eq "" || $distance < $best } {
        set best $distance
        set source $node_net
      }
    }
  } else {
    set source $old_net
  }
  set name "[$inst getName]_clock"
  regsub -all {[\[\]\\. ]} $name _ name
  set buffer [odb::dbInst_create $block $macro_master $name]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  $net setSigType CLOCK
  $pin connect $net
  foreach iterm [$source getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver_box [[$iterm getInst] getBBox]
      set x [$driver_box xMin]
      set y [$driver_box yMin]
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clocked from [$source getName]"
}
detailed_placement

# Propagate the clocks and let the port budgets follow the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# Flow mode clocks scan_en by core_clk, whose edges meet the sample clock's 0.1 ns apart, and
# that path exists only here. Shift mode times these scan enable pins at 20 MHz.
set_false_path -from [get_ports scan_en] -to [get_clocks smp_clk]
estimate_parasitics -placement

# Mean slow-corner clock arrival of the registers of each core leaf tree, in ns
proc leaf_means { } {
  set arrival {}
  dict for { clock pins } [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for { pin corners } $pins {
      if { [dict exists $corners slow] } {
        dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] [expr { 1e9 * [dict get $corners slow] }]
      }
    }
  }
  set means {}
  dict for { net names } $::leaf_registers {
    set sum 0.0
    set count 0
    foreach name $names {
      if { [dict exists $arrival $name] } {
        set sum [expr { $sum + [dict get $arrival $name] }]
        incr count
      }
    }
    if { $count } {
      dict set means $net [expr { $sum / $count }]
    }
  }
  return $means
}

# Pick the longest delay cell that does not overshoot
proc delay_cell { missing } {
  foreach { cell delay } $::env(DELAY_CELLS) {
    if { $delay <= $missing + $::env(BALANCE_STEP) / 2 } {
      return [[ord::get_db] findMaster $cell]
    }
  }
  return ""
}

# Delay the early leaf trees at their roots until every tree's mean arrival is within a step
# of the latest one, because the trees below taps and gates differ in size and depth
set tails {}
dict for { net names } $leaf_registers {
  dict set tails $net [$block findNet $net]
}
set added 0
for { set round 1 } { $round <= $::env(BALANCE_ROUNDS) } { incr round } {
  set means [leaf_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set earliest [tcl::mathfunc::min {*}[dict values $means]]
  puts [format "cts: balance round %d, leaf tree means %.3f to %.3f ns" $round $earliest $latest]
  set changed 0
  dict for { net mean } $means {
    set cell [delay_cell [expr { $latest - $mean }]]
    if { $cell ne "" && $latest - $mean > $::env(BALANCE_STEP) } {
      set tail [dict get $tails $net]
      set box [[[lindex [$tail getITerms] 0] getInst] getBBox]
      dict set tails $net [append_buffer $tail $cell [$box xMin] [$box yMin]]
      incr changed
      incr added
    }
  }
  if { $changed == 0 } {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $added delay cells at the leaf tree roots"

# Delay the control clock at its root until its mean arrival matches the core clock's at
# the slow corner, because the two are timed as one clock divided by two
set ctrl_tail [[$block findBTerm ctrl_clk] getNet]
set pin_box [[lindex [[$block findBTerm ctrl_clk] getBPins] 0] getBBox]
set added 0
while 1 {
  set core_mean [mean_clock_arrival core_clk slow]
  set ctrl_mean [mean_clock_arrival ctrl_clk slow]
  puts [format "cts: core_clk mean %.3f ns, ctrl_clk mean %.3f ns" $core_mean $ctrl_mean]
  set cell [delay_cell [expr { $core_mean - $ctrl_mean }]]
  if { $cell eq "" || $core_mean - $ctrl_mean < $::env(BALANCE_STEP) } {
    break
  }
  set ctrl_tail [append_buffer $ctrl_tail $cell [expr { [$core xMin] + 3 * $dbu }] [$pin_box yMin]]
  incr added
  estimate_parasitics -placement
}
puts "cts: $added delay cells at the ctrl_clk root"
detailed_placement
estimate_parasitics -placement

# Report the tree before repair
report_clock_skew -setup -digits 3 > $reports/cts_skew.txt
report_clock_min_period -include_port_paths > $reports/cts_min_period.txt
tee -file $reports/cts_before_repair.txt { report_worst_slack -max -digits 3 }
tee -append -file $reports/cts_before_repair.txt { report_worst_slack -min -digits 3 }
report_tns -digits 3

# Repair setup, then hold with a margin, at both corners
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts [format "cts: repair done after %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Report timing at each corner
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
    -digits 3 > $reports/cts_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 > $reports/cts_hold_$corner.txt
}
set summary $reports/cts_summary.txt
tee -file $summary { report_worst_slack -max -digits 3 }
tee -append -file $summary { report_tns -digits 3 }
tee -append -file $summary { report_worst_slack -min -digits 3 }
foreach corner {slow fast} {
  foreach side {max min} {
    set scene [sta::find_scene $corner]
    set line [format "%s %s worst %.3f ns total %.3f ns" $corner [expr { $side eq "max" ? "setup" : "hold" }] \
      [expr { 1e9 * [sta::worst_slack_scene $scene $side] }] \
      [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene $side] }]]
    puts "cts: $line"
    set channel [open $summary a]
    puts $channel $line
    close $channel
  }
}
report_clock_skew -setup -digits 3 > $reports/cts_skew_repaired.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.txt
report_design_area

# Write the design and pictures of the layout and of the core clock tree
write_db $build/4_2_cts.odb
write_def $build/4_2_cts.def
puts "cts: wrote $build/4_2_cts.odb"
exec $::env(PYTHON_EXE) flow/layout_image.py $build/4_2_cts.def $reports/cts.png 1200 \
  $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF) >@ stdout

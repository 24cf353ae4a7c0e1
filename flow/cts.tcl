# Clock trees of acq

set flow_corners {slow fast}
source flow/load.tcl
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

# Disconnect the macro clock pins, which get branches of their own after the leaf trees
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

# Place a clock buffer driven from a net and return its output net
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set clock_buffers 0
proc clock_buffer { prefix master input_net x y } {
  set name "${prefix}_[incr ::clock_buffers]"
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $net setSigType CLOCK
  $inst setLocation [expr { round($x) }] [expr { round($y) }]
  $inst setPlacementStatus PLACED
  return $net
}

# Run a leg across to x1 and then up or down to y1, with repeaters at most TRUNK_SPAN apart
proc clock_leg { prefix net x0 y0 x1 y1 { last_master "" } } {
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
    set master $::trunk_master
    if { $piece == $pieces && $last_master ne "" } {
      set master $last_master
    }
    set net [clock_buffer $prefix $master $net $x $y]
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
set net [clock_buffer clock_trunk $trunk_master $port_net $root_x $pin_y]
set middle_x [expr { $trunk_west + $trunk_width / 2 }]
set net [clock_leg clock_trunk $net $root_x $pin_y $middle_x $band_y]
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
      lappend level [list $child_x [clock_leg clock_trunk $net $x $band_y $child_x $band_y]]
    }
  }
  lappend levels $level
}
set taps [lindex $levels end]
set branches [lindex $levels end-1]
puts "cts: trunk of $clock_buffers buffers, [llength $levels] levels, [llength $taps] taps"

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
  set output [odb::dbNet_create $::block ${name}_net]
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
  set flop_net [odb::dbNet_create $block ${name}_net]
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

# Carry the control clock from its west pin to the middle of its registers with the core
# trunk's buffers and spacing. Built from delay cells and the tree builder's own repeaters
# instead, it ran 0.06 ns behind the core clock at the slow corner and 0.06 ns ahead at the fast one.
set ctrl_net [[$block findBTerm ctrl_clk] getNet]
set ctrl_loads [$ctrl_net getITerms]
set sum_x 0
set sum_y 0
foreach iterm $ctrl_loads {
  set box [[$iterm getInst] getBBox]
  set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
  set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
  $iterm disconnect
}
set pin_box [[lindex [[$block findBTerm ctrl_clk] getBPins] 0] getBBox]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set ctrl_leg [clock_buffer clock_ctrl $trunk_master $ctrl_net $root_x $pin_y]
set ctrl_leg [clock_leg clock_ctrl $ctrl_leg $root_x $pin_y [expr { $sum_x / [llength $ctrl_loads] }] \
  [expr { $sum_y / [llength $ctrl_loads] }]]
foreach iterm $ctrl_loads {
  $iterm connect $ctrl_leg
}
puts "cts: ctrl_clk carried to [llength $ctrl_loads] loads by [llength [get_cells clock_ctrl_*]] buffers"
set clock_nets [list $ctrl_leg [[$block findBTerm smp_clk] getNet]]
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

# Return the instance that drives a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Give each macro a branch of its own, with repeaters at most TRUNK_SPAN apart, a first buffer
# beside the source's driver, because a clock gate cannot drive a long wire, and a last buffer
# beside the clock pin. Gated macros start at their gate's output and ungated ones ahead of the
# nearest tap's buffer, so that both lead their registers' tree before any delay is added.
set macro_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set pin_gap [expr { round(($::env(MACRO_HALO) + 4) * $dbu) }]
set macro_buffers {}
foreach entry $macro_clocks {
  lassign $entry inst old_net
  set pin [$inst findITerm A_CLK]
  set box [$pin getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  if { [$box yMin] > [[$inst getBBox] yMin] } {
    set pin_y [expr { [$box yMax] + $pin_gap }]
  } else {
    set pin_y [expr { [$box yMin] - $pin_gap }]
  }
  if { [llength [$old_net getBTerms]] } {
    set source [[[net_driver [nearest $taps $pin_x]] findITerm A] getNet]
  } else {
    set source $old_net
  }
  set driver_box [[net_driver $source] getBBox]
  set x [$driver_box xMin]
  set y [$driver_box yMin]
  set net [clock_buffer clock_macro $macro_master $source $x $y]
  set net [clock_leg clock_macro $net $x $y $pin_x $pin_y $macro_master]
  $pin connect $net
  lappend macro_buffers [list $inst [net_driver $net]]
  puts "cts: [$inst getName] clocked from [$source getName]"
}
detailed_placement

# Propagate the clocks and let the port budgets follow the tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints

# Return the mean clock arrival of the registers of each core leaf tree at the slow corner, in ns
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

# Return the clock arrival of a pin at a corner, in ns
proc arrival { name corner } {
  sta::worst_slack_cmd max
  set pin [sta::find_pin $name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr { 1e9 * [dict get [lindex [dict values $times] 0] $corner] }]
}

# Return the output pin of an instance
proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# Return the pin ahead of which a leaf tree is delayed. That is the clock input of the cell
# driving the tree, except where macro branches leave the tree's root net. Only the tree's one
# other load is delayed then, so that the macros keep their lead.
proc delay_input { net } {
  set macro_loads 0
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [string match clock_macro_* [[$iterm getInst] getName]] } {
      incr macro_loads
    } else {
      lappend loads $iterm
    }
  }
  if { $macro_loads && [llength $loads] == 1 } {
    return [lindex $loads 0]
  }
  set inst [net_driver $net]
  if { [$inst findITerm CLK] ne "NULL" } {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Return the delay cells whose slow-corner delays add up to a missing delay. DELAY_CELLS gives
# each cell's delay as measured in these trees, longest first.
proc delay_chain { missing } {
  set chain {}
  foreach { cell delay } $::env(DELAY_CELLS) {
    while { $delay <= $missing + $::env(BALANCE_STEP) / 2 } {
      lappend chain $cell
      set missing [expr { $missing - $delay }]
    }
  }
  return $chain
}

# Put a delay cell or buffer in front of an input pin, beside its instance, and return it
proc insert_before { iterm cell { prefix clock_delay } } {
  set name "${prefix}_[incr ::clock_buffers]"
  set inst [$iterm getInst]
  set delay [odb::dbInst_create $::block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  [$delay findITerm A] connect $source
  [$delay findITerm X] connect $net
  $iterm connect $net
  set box [$inst getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  return $delay
}

# Swap a cell through a list of cells and keep the one for which a measure is smallest
proc trim_cell { inst cells measure } {
  set best_cell [[$inst getMaster] getName]
  set best [{*}$measure]
  foreach cell $cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set value [{*}$measure]
    if { $value < $best } {
      set best $value
      set best_cell $cell
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best_cell]
  return $best
}

# Give a buffer of its own to each register that the tree builder left on a long inner net of
# a tree, because the slew at such a clock pin reached 0.8 ns at the slow corner
sta::worst_slack_cmd max
set isolated 0
foreach pin [sta::all_registers -clock_pins] {
  if { [get_property $pin slew_max] > $::env(CLOCK_PIN_SLEW) } {
    set inst [sta::sta_to_db_inst [$pin instance]]
    insert_before [$inst findITerm [get_property $pin lib_pin_name]] [lindex $::env(CTS_BUFFERS) 0] clock_pin
    incr isolated
  }
}
puts "cts: $isolated registers with a clock slew over $::env(CLOCK_PIN_SLEW) ns given a buffer"
estimate_parasitics -placement

# Measure each leaf tree once and follow its mean from then on by the arrival after the pin
# where it is delayed, since the tree below that pin does not change
set means [leaf_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
puts [format "cts: leaf tree means %.3f to %.3f ns at slow" [tcl::mathfunc::min {*}[dict values $means]] $latest]
set inputs {}
set depths {}
dict for { net mean } $means {
  set input [delay_input [$block findNet $net]]
  dict set inputs $net $input
  dict set depths $net [expr { $mean - [arrival [output_pin [$input getInst]] slow] }]
}
proc tree_mean { net } {
  set input [dict get $::inputs $net]
  return [expr { [arrival [output_pin [$input getInst]] slow] + [dict get $::depths $net] }]
}
proc tree_error { net } {
  return [expr { abs($::latest - [tree_mean $net]) }]
}

# Delay the early leaf trees ahead of their tap, gate or buffer until each tree's mean arrival
# is within a step of the latest one, because the trees below taps and gates differ in size and
# depth. A delay ahead of a gate also leaves its enable more time.
set added 0
set last_cells {}
for { set round 1 } { $round <= $::env(BALANCE_ROUNDS) } { incr round } {
  set changed 0
  dict for { net input } $inputs {
    foreach cell [delay_chain [expr { $latest - [tree_mean $net] }]] {
      dict set last_cells $net [insert_before $input $cell]
      incr changed
    }
  }
  puts "cts: balance round $round, $changed delay cells"
  if { $changed == 0 } {
    break
  }
  incr added $changed
  estimate_parasitics -placement
}

# Trim the cell next to each tree's root where the tree is still more than a step off
set delay_cells [dict keys $::env(DELAY_CELLS)]
set spread {}
dict for { net depth } $depths {
  set error [tree_error $net]
  if { $error > $::env(BALANCE_STEP) && [dict exists $last_cells $net] } {
    set error [trim_cell [dict get $last_cells $net] $delay_cells [list tree_error $net]]
  }
  lappend spread $error
}
estimate_parasitics -placement
puts [format "cts: %d delay cells ahead of the leaf trees, means within %.3f ns of the latest" $added \
  [tcl::mathfunc::max {*}$spread]]

# Delay each macro's last buffer until its clock leads the mean register arrival by about
# MACRO_ADVANCE_TARGET at the slow corner. The macros need about 1 ns of hold on address and
# data there, and a larger lead would cost the enable and address paths into them.
set core_mean [mean_clock_arrival core_clk slow]
set added 0
foreach entry $macro_buffers {
  lassign $entry inst buffer
  set advance [expr { $core_mean - [arrival [$inst getName]/A_CLK slow] }]
  foreach cell [delay_chain [expr { $advance - $::env(MACRO_ADVANCE_TARGET) }]] {
    insert_before [$buffer findITerm A] $cell
    incr added
  }
}
puts "cts: $added delay cells ahead of the macro clock pins"
estimate_parasitics -placement

# Delay the control clock ahead of its leg until its mean arrival matches the core clock's,
# because the two are timed as one clock divided by two. The means are followed by the arrival
# at the end of the leg, since the tree below it does not change.
set ctrl_port [[$block findBTerm ctrl_clk] getNet]
set ctrl_input [lindex [$ctrl_port getITerms] 0]
set ctrl_end [net_driver $ctrl_leg]
set ctrl_root [output_pin $ctrl_end]

# Note the mean arrival difference less the arrival at the ctrl_clk root, at each corner
proc ctrl_offsets { } {
  lassign [::clock_arrival::measure core_clk] name pins core_means
  lassign [::clock_arrival::measure ctrl_clk] name pins ctrl_means
  set ::ctrl_offsets {}
  foreach corner {slow fast} {
    dict set ::ctrl_offsets $corner [expr { 1e9 * ([dict get $core_means $corner] - [dict get $ctrl_means $corner]) \
      + [arrival $::ctrl_root $corner] }]
  }
}
proc ctrl_difference { corner } {
  return [expr { [dict get $::ctrl_offsets $corner] - [arrival $::ctrl_root $corner] }]
}
proc ctrl_error { } {
  return [expr { max(abs([ctrl_difference slow]), abs([ctrl_difference fast])) }]
}

# Trim the last two delay cells to leave the smaller difference over both corners, and again on
# fresh means, because each cell also changes the slew at the next
proc trim_ctrl { } {
  foreach pass {1 2} {
    ctrl_offsets
    foreach inst [lrange $::ctrl_cells end-1 end] {
      trim_cell $inst [dict keys $::env(DELAY_CELLS)] ctrl_error
    }
    estimate_parasitics -placement
  }
  ctrl_offsets
  puts [format "cts: %d delay cells at the ctrl_clk root, core_clk minus ctrl_clk %.3f ns at slow, %.3f ns at fast" \
    [llength $::ctrl_cells] [ctrl_difference slow] [ctrl_difference fast]]
}

# Lengthen the leg out and back from its root where delay cells alone would leave the fast
# corner off. Delay cells scale by DELAY_CELL_RATIO between the slow and the fast corner and
# buffered wire by less, so the share of wire in the missing delay sets the fast corner once the
# slow one is balanced. The core clock's share is larger, because it runs the whole trunk. The
# ratio is that of whole chains at the control root (2.31 on signoff-3), a little above that of
# single delay cells inside the trees.
ctrl_offsets
set ctrl_start [$ctrl_input getInst]
set start_pin [output_pin $ctrl_start]
set start_box [$ctrl_start getBBox]
set end_box [$ctrl_end getBBox]
set leg_length [expr { (abs([$end_box xMin] - [$start_box xMin]) + abs([$end_box yMin] - [$start_box yMin])) \
  / double($dbu) }]
set leg_slow [expr { [arrival $ctrl_root slow] - [arrival $start_pin slow] }]
set leg_fast [expr { [arrival $ctrl_root fast] - [arrival $start_pin fast] }]
set missing_slow [ctrl_difference slow]
set fast_left [expr { [ctrl_difference fast] - $missing_slow / $::env(DELAY_CELL_RATIO) }]
set extra_slow [expr { $fast_left / ($leg_fast / $leg_slow - 1.0 / $::env(DELAY_CELL_RATIO)) }]
set extra_slow [expr { min($extra_slow, $missing_slow) }]
set extra [expr { $extra_slow * $leg_length / $leg_slow }]
puts [format "cts: ctrl_clk leg %.0f um, %.3f ns at slow and %.3f ns at fast; %.3f ns and %.3f ns missing" \
  $leg_length $leg_slow $leg_fast $missing_slow [ctrl_difference fast]]
if { $extra > $::env(TRUNK_SPAN) / 2 } {
  set start_net [[$ctrl_start findITerm X] getNet]
  set loads {}
  foreach iterm [$start_net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  set x0 [$start_box xMin]
  set y0 [$start_box yMin]
  set x1 [expr { $x0 + round($extra / 2 * $dbu) }]
  set net [clock_leg clock_ctrl $start_net $x0 $y0 $x1 $y0]
  set net [clock_leg clock_ctrl $net $x1 $y0 $x0 $y0]
  foreach iterm $loads {
    $iterm connect $net
  }
  estimate_parasitics -placement
  puts [format "cts: ctrl_clk leg lengthened by %.0f um, %.3f ns and %.3f ns missing" $extra \
    [ctrl_difference slow] [ctrl_difference fast]]
}

set ctrl_cells {}
for { set round 1 } { $round <= $::env(BALANCE_ROUNDS) } { incr round } {
  set chain [delay_chain [ctrl_difference slow]]
  if { [llength $chain] == 0 } {
    break
  }
  foreach cell $chain {
    lappend ctrl_cells [insert_before $ctrl_input $cell]
  }
  estimate_parasitics -placement
}
trim_ctrl
detailed_placement
estimate_parasitics -placement

# Read the SDC again, because the register nearest the mean arrival has moved with the delays
read_constraints

# Report the macro clock advance at both corners
foreach corner {slow fast} {
  set core_mean [mean_clock_arrival core_clk $corner]
  foreach entry $macro_buffers {
    set inst [lindex $entry 0]
    puts [format "cts: %s clock leads by %.3f ns at %s" [$inst getName] \
      [expr { $core_mean - [arrival [$inst getName]/A_CLK $corner] }] $corner]
  }
}

# Report the tree before repair
report_clock_skew -setup -digits 3 > $reports/cts_skew.txt
report_clock_min_period -include_port_paths > $reports/cts_min_period.txt
tee -file $reports/cts_before_repair.txt { report_worst_slack -max -digits 3 }
tee -append -file $reports/cts_before_repair.txt { report_worst_slack -min -digits 3 }
report_tns -digits 3

# Repair setup, then hold with a margin, at both corners. Setup is repaired once more because
# hold buffers can land on paths that setup repair has already closed.
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Trim the ctrl_clk root once more, because setup repair resizes registers and legalization
# moves the delay cells, and repair the few hold paths that this moves
trim_ctrl
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
puts [format "cts: repair done after %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

# Legalize and check
detailed_placement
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

# ECO revision of acq: report stream on the south edge

set flow_corners {slow fast}
source flow/load.tcl
read_db $::env(ECO_BASE)
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach { layer adjustment } $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(REPAIR_DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set parasitics $build/parasitics
file mkdir $parasitics $build/logs
set start [clock seconds]
set stage_name eco
source flow/eco.tcl
source flow/detail.tcl
source flow/pins.tcl

# Take the fill out, so that new cells find free sites. It goes back in at the end.
set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "eco: $fillers fill cells removed"

# Time the base layout with the new budgets
extract_corners base
set ::clock_tree_built 1
read_constraints
set summary [report_corners base]

# Keep every register's master by barring every register master from the repairs, and keep
# the clock cells as they are. A dont_touch on the registers themselves stopped repair_design
# at the first buffer it wanted in front of a D pin (RSZ-3006).
set register_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isSequential] } {
      lappend register_masters [$master getName]
    }
  }
}
set_dont_use $register_masters
set frozen {}
foreach inst [$block getInsts] {
  if { [string match clock_* [$inst getName]] } {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}
puts "eco: [llength $register_masters] register masters barred, [llength $frozen] clock cells kept as they are"
eco_begin

# Move the pins of every group that the base pin file does not have
set base_groups [read_pin_groups $::env(BASE_PIN_FILE)]
set macros [macro_roles]
set moved_pins {}
dict for { key entries } [read_pin_groups $::env(PIN_FILE)] {
  if { ![dict exists $base_groups $key] } {
    lappend moved_pins {*}[place_pin_group $macros $key $entries]
  }
}
puts "eco: [llength $moved_pins] pins moved"

# The change order keeps every cell that it does not move where it is, and sign-off's [frozen]
# placement compares each cell's origin with the base. A cell that a repair resized may only
# stay if its new master fits at its old origin: one that would overlap a kept cell or leave its
# row gets its old master back (in signoff-4 a buf_1 taken to buf_2 was shifted one site by the
# legalizer and broke the frozen placement). Every resized cell is then locked with the
# unchanged ones, so that the legalizer moves only added cells and the moved port buffers.
proc keep_resized_in_place { } {
  set resized {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::eco_cells $name] } {
      lassign [dict get $::eco_cells $name] old_master location orient
      if { $old_master ne [[$inst getMaster] getName] && $location eq [$inst getLocation] \
        && $orient eq [$inst getOrient] } {
        lappend resized $inst
      }
    }
  }
  set reverted {}
  set kept {}
  foreach inst $resized {
    set box [$inst getBBox]
    set fits 0
    foreach row [$::block getRows] {
      set row_box [$row getBBox]
      if { [$box yMin] >= [$row_box yMin] && [$box yMax] <= [$row_box yMax] \
        && [$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] } {
        set fits 1
      }
    }
    foreach other [$::block getInsts] {
      if { !$fits } {
        break
      }
      if { $other eq $inst || ![dict exists $::eco_cells [$other getName]] \
        || ![$other isPlaced] } {
        continue
      }
      set other_box [$other getBBox]
      if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        set fits 0
      }
    }
    if { $fits } {
      lappend kept $inst
      continue
    }
    set name [$inst getName]
    set old_master [[ord::get_db] findMaster [lindex [dict get $::eco_cells $name] 0]]
    puts "eco: $name keeps [$old_master getName], since [[$inst getMaster] getName] does not fit at its place"
    $inst swapMaster $old_master
    lappend reverted $name
  }
  foreach inst $kept {
    $inst setPlacementStatus LOCKED
  }
  puts "eco: [llength $kept] resized cells kept at their place, [llength $reverted] given their old master back"
  return $kept
}

# Legalize the added and moved cells with every kept cell locked
proc legalize_in_place { } {
  set kept [keep_resized_in_place]
  eco_legalize
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
}

# Return the instance that drives a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# Place repeaters along a leg from one point to another, across first and then up or down, at
# most ECO_REPEATER_SPAN apart. They drive the given loads, and the first is driven from the net.
set repeaters 0
proc repeat_leg { net loads x0 y0 x1 y1 } {
  set master [[ord::get_db] findMaster $::env(ECO_REPEATER)]
  set run_x [expr { abs($x1 - $x0) }]
  set length [expr { $run_x + abs($y1 - $y0) }]
  set pieces [expr { int(ceil($length / ($::env(ECO_REPEATER_SPAN) * $::dbu))) }]
  foreach iterm $loads {
    $iterm disconnect
  }
  for { set piece 1 } { $piece < $pieces } { incr piece } {
    set along [expr { $length * $piece / double($pieces) }]
    if { $along <= $run_x } {
      set x [expr { $x0 + ($x1 > $x0 ? $along : -$along) }]
      set y $y0
    } else {
      set x $x1
      set y [expr { $y0 + ($y1 > $y0 ? $along - $run_x : $run_x - $along) }]
    }
    set name "eco_repeater_[incr ::repeaters]"
    set inst [odb::dbInst_create $::block $master $name]
    set output [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation [expr { round($x) }] [expr { round($y) }]
    $inst setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

# Bring each moved port's buffer beside its pin, just inside the band, and repeat the wire
# between the buffer and the logic. The band starts above the macro row and its halo.
set core [$block getCoreArea]
set band_low [$core yMin]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == [$core yMin] } {
    set band_low [expr { max($band_low, [[$inst getBBox] yMax] + round(($::env(MACRO_HALO) + 2) * $dbu)) }]
  }
}
foreach pin $moved_pins {
  set bterm [$block findBTerm $pin]
  set port_net [$bterm getNet]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { [$box yMin] == 0 ? $band_low : [$box yMax] }]
  if { [$bterm getIoType] eq "OUTPUT" } {
    set buffer [[net_driver $port_net] getInst]
    if { [$buffer findITerm A] eq "NULL" } {
      # Give a constant port a tie cell of its own beside its pin
      set name "eco_tie_[regsub -all {[^A-Za-z0-9_]} [string map {\] {}} [$bterm getName]] _]"
      set tie [odb::dbInst_create $block [$buffer getMaster] $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      foreach iterm [$tie getITerms] {
        if { [$iterm isOutputSignal] } {
          $iterm connect $tie_net
        }
      }
      $bterm connect $tie_net
      $tie setLocation $pin_x $pin_y
      $tie setPlacementStatus PLACED
      continue
    }
    set logic [[$buffer findITerm A] getNet]
    set from_box [[[net_driver $logic] getInst] getBBox]
    $buffer setLocation $pin_x $pin_y
    repeat_leg $logic [list [$buffer findITerm A]] [$from_box xMin] [$from_box yMin] $pin_x $pin_y
    continue
  }
  # Take the input's buffer, not an antenna diode on its net. A diode stays where it is.
  foreach iterm [$port_net getITerms] {
    if { [[$iterm getInst] findITerm X] ne "NULL" } {
      set buffer [$iterm getInst]
    }
  }
  set logic [[$buffer findITerm X] getNet]
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$logic getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
      set load_box [[$iterm getInst] getBBox]
      set sum_x [expr { $sum_x + [$load_box xMin] }]
      set sum_y [expr { $sum_y + [$load_box yMin] }]
    }
  }
  $buffer setLocation $pin_x $pin_y
  repeat_leg $logic $loads $pin_x $pin_y [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]
}
puts "eco: $repeaters repeaters on the moved ports' wires"

# Legalize the new and moved cells, and route again
legalize_in_place
lassign [eco_changes $reports/eco_changes.txt] line touched
lappend summary $line
eco_route $touched eco
lappend summary $::route_summary

# Time the new layout, and repair what it misses (a setup or hold miss, or a slew or load
# limit broken) with a second round of the same kind. Slack that is positive but under the
# repair margin does not start one, since each round routes every signal net again.
extract_corners first
read_constraints
lappend summary {*}[report_corners first]
set misses [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
foreach corner $flow_corners {
  set scene [sta::find_scene $corner]
  if { [sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0 } {
    incr misses
  }
}
if { $misses } {
  eco_begin
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN) -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN)
  legalize_in_place
  lassign [eco_changes $reports/eco_changes_second.txt] line touched
  lappend summary "second round: $line"
  eco_route $touched eco_second
  lappend summary $::route_summary
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach inst $frozen {
  $inst setDoNotTouch 0
}

# Write the layout before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
puts "eco: wrote $build/6_final.odb and $build/6_final.def"

# Time the final layout
extract_corners final
read_constraints
lappend summary {*}[report_corners final]
set port_paths [list -to [get_ports {rpt_data* rpt_valid}] -from [get_ports rpt_ready] \
  -from [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}] \
  -to [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]]
foreach corner $flow_corners {
  foreach { side ports } $port_paths {
    report_checks -path_delay max -scenes $corner $side $ports -digits 3 >> $reports/eco_ports_$corner.txt
  }
}
set channel [open $reports/eco_summary.txt w]
puts $channel [join $summary \n]
close $channel
report_design_area
puts [format "eco: done after %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

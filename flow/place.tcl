# Placement of acq

source flow/load.tcl
read_db $build/2_2_pdn.odb
read_constraints
check_constraints place
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Fix every flop that captures a macro output next to its pin during global placement. The read
# takes 6.5 ns of the 8.7 ns cycle and the macro clock runs early, so the wire must stay short,
# and the placer would otherwise pull these flops towards their loads.
set block [ord::get_db_block]
set capture_gap [expr { round(($::env(MACRO_HALO) + 2.0) * [$block getDbUnitsPerMicron]) }]
set captured 0
set capture_flops {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(MACRO) } {
    continue
  }
  set macro_box [$inst getBBox]
  set macro_middle [expr { ([$macro_box yMin] + [$macro_box yMax]) / 2 }]
  foreach iterm [$inst getITerms] {
    if { ![string match "A_DOUT*" [[$iterm getMTerm] getName]] || [set net [$iterm getNet]] eq "NULL" } {
      continue
    }
    set sinks {}
    foreach load [$net getITerms] {
      if { $load ne $iterm && [$load isInputSignal] } {
        lappend sinks $load
      }
    }
    if { [llength $sinks] == 0 } {
      continue
    }
    if { [llength $sinks] != 1 || [[[lindex $sinks 0] getMTerm] getName] ne "D" } {
      error "[$inst getName]/[[$iterm getMTerm] getName] drives more than one capture flop"
    }
    set flop [[lindex $sinks 0] getInst]
    set pin_box [$iterm getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$flop getMaster] getWidth] / 2 }]
    if { [$pin_box yMin] < $macro_middle } {
      set flop_y [expr { [$macro_box yMin] - $capture_gap - [[$flop getMaster] getHeight] }]
    } else {
      set flop_y [expr { [$macro_box yMax] + $capture_gap }]
    }
    $flop setLocation $pin_x $flop_y
    $flop setPlacementStatus FIRM
    lappend capture_flops $flop
    incr captured
  }
}
puts "flow: moved $captured macro capture flops to their pins"

# Hold the report stream's output flops above the south gap that the ECO revision's report pins
# use, so that the report stage settles between that gap and the east pins. The ECO freezes
# every flop, and with the stage at the east end its ready path missed the 50% budget by 1.7 ns.
source flow/pins.tcl
set macros [macro_roles]
set gap_west [[dict get $macros $::env(REPORT_GAP_WEST)] getBBox]
set gap_east [[dict get $macros $::env(REPORT_GAP_EAST)] getBBox]
set report_flops {}
foreach inst [$block getInsts] {
  if { [regexp {^rpt_(data\\?\[[0-9]+\\?\]|valid)\$} [$inst getName]] && [[$inst getMaster] isSequential] } {
    lappend report_flops $inst
  }
}
if { [llength $report_flops] == 0 } {
  error "no report stream flops found"
}
set flop_width [[[lindex $report_flops 0] getMaster] getWidth]
set flop_height [[[lindex $report_flops 0] getMaster] getHeight]
set per_row [expr { int(ceil([llength $report_flops] / double($::env(REPORT_ROWS)))) }]
set report_x [expr { ([$gap_west xMax] + [$gap_east xMin]) / 2 - $per_row * $flop_width / 2 }]
set report_y [expr { [$gap_west yMax] + $capture_gap + $flop_height }]
set index 0
foreach flop $report_flops {
  $flop setLocation [expr { $report_x + ($index % $per_row) * $flop_width }] \
    [expr { $report_y + ($index / $per_row) * 2 * $flop_height }]
  $flop setPlacementStatus FIRM
  lappend capture_flops $flop
  incr index
}
puts "flow: held [llength $report_flops] report stream flops above the gap between\
  $::env(REPORT_GAP_WEST) and $::env(REPORT_GAP_EAST)"

# Spread the cells
global_placement -density $::env(PLACE_DENSITY) -timing_driven

# Let legalization move the capture flops again
foreach flop $capture_flops {
  $flop setPlacementStatus PLACED
}

# Share each tie cell among at most eight pins that lie close together. Loads are taken in
# serpentine order over bands of rows, and a group never spans two bands or a wide gap.
proc share_tie_cells { cell port } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set band [expr { 20 * [$block getDbUnitsPerMicron] }]
  set reach [expr { 50 * [$block getDbUnitsPerMicron] }]
  set created 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne $cell } {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $inst } {
        set box [$iterm getBBox]
        set row [expr { [$box yCenter] / $band }]
        set x [expr { $row % 2 ? -[$box xCenter] : [$box xCenter] }]
        lappend loads [list $row $x $iterm]
      }
    }
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]
    set room [expr { $::env(TIE_FANOUT) - [llength [$net getBTerms]] }]

    # Keep the first loads on this cell and move it to their centre
    set kept [lrange $loads 0 [expr { $room - 1 }]]
    if { [llength $kept] } {
      set sum_x 0
      set sum_y 0
      foreach load $kept {
        set box [[lindex $load 2] getBBox]
        incr sum_x [$box xCenter]
        incr sum_y [$box yCenter]
      }
      $inst setLocation [expr { $sum_x / [llength $kept] }] [expr { $sum_y / [llength $kept] }]
    }
    set loads [lrange $loads $room end]

    # Cut the remaining loads into groups
    set groups {}
    set group {}
    foreach load $loads {
      lassign $load row x
      if { [llength $group] == $::env(TIE_FANOUT) || ([llength $group] \
        && ($row != $last_row || abs($x - $last_x) > $reach)) } {
        lappend groups $group
        set group {}
      }
      lappend group [lindex $load 2]
      set last_row $row
      set last_x $x
    }
    if { [llength $group] } {
      lappend groups $group
    }

    # Move each group to a tie cell of its own at the group's centre
    foreach group $groups {
      set name "tie_${cell}_[incr created]"
      set tie [odb::dbInst_create $block $master $name]
      set tie_net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm $port] connect $tie_net
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $tie_net
        set box [$iterm getBBox]
        incr sum_x [$box xCenter]
        incr sum_y [$box yCenter]
      }
      $tie setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
      $tie setPlacementStatus PLACED
    }
  }
  puts "flow: added $created $cell cells"
}
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
  share_tie_cells {*}$tie
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
tee -file $reports/place_summary.txt { report_worst_slack -max -digits 3 }
tee -append -file $reports/place_summary.txt { report_tns -digits 3 }
tee -append -file $reports/place_summary.txt { report_worst_slack -min -digits 3 }
report_design_area

# Write the placed design and a picture of it
write_db $build/3_place.odb
write_def $build/3_place.def
puts "flow: wrote $build/3_place.odb"
exec $::env(PYTHON_EXE) flow/layout_image.py $build/3_place.def $build/reports/place.png 1200 \
  $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF) >@ stdout

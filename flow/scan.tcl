# Scan chain stitching of acq

source flow/load.tcl
read_db $build/3_place.odb
read_constraints
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net back through buffers and clock gates to its port
proc clock_port { net } {
  while { [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input eq "NULL" } {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Sort the scan flops by clock domain
set domains [dict create core_clk {} ctrl_clk {} smp_clk {}]
set sync_pattern $::env(SCAN_SYNC_PATTERN)
set sync_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $::env(SCAN_CELLS) } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $domains $port] } {
    error "scan flop [$inst getName] is clocked from port $port"
  }
  set box [$inst getBBox]
  set sync [regexp $sync_pattern [$inst getName]]
  incr sync_count $sync
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  dict lappend domains $port [list [$inst getName] $x $y $sync $inst]
}
dict for { port flops } $domains {
  puts "scan: [llength $flops] scan flops on $port"
}
puts "scan: $sync_count synchronizer first stages"

# Order a set of flops from the west edge east along its upper half and back along its
# lower half, sweeping up and down in narrow columns, so that the chain starts and ends
# near the scan pins.
proc serpentine { flops } {
  set column [expr { round($::env(SCAN_COLUMN) * $::dbu) }]
  set flops [lsort -integer -index 2 $flops]
  set half [expr { [llength $flops] / 2 }]
  set ordered {}
  foreach part [list [lrange $flops $half end] [lrange $flops 0 [expr { $half - 1 }]]] east {1 0} {
    set keyed {}
    foreach flop $part {
      lassign $flop name x y
      set index [expr { $x / $column }]
      set along [expr { $east ? $index : -$index }]
      set across [expr { $index % 2 ? -$y : $y }]
      lappend keyed [list $along $across $flop]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# Keep synchronizer first stages off the ends of a chain. A chain that ends on one would
# carry its unsynchronized output straight to scan_out, which the crossing check rejects.
proc keep_sync_inside { chain } {
  foreach end {first last} {
    set position [expr { $end eq "first" ? 0 : [llength $chain] - 1 }]
    set step [expr { $end eq "first" ? 1 : -1 }]
    set other $position
    while { [lindex $chain $other 3] } {
      incr other $step
    }
    if { $other != $position } {
      set moved [lindex $chain $position]
      set chain [lreplace $chain $position $position [lindex $chain $other]]
      set chain [lreplace $chain $other $other $moved]
    }
  }
  return $chain
}

# Cut the core flops into bands of equal length across the core, one chain each
set core_flops [lsort -integer -index 2 [dict get $domains core_clk]]
set core_chains $::env(SCAN_CORE_CHAINS)
set chains {}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set first [expr { $chain * [llength $core_flops] / $core_chains }]
  set last [expr { ($chain + 1) * [llength $core_flops] / $core_chains - 1 }]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine [dict get $domains ctrl_clk]]
lappend chains [serpentine [dict get $domains smp_clk]]

# Stitch each chain from scan_in through every flop's Q to scan_out
set report [open $build/reports/scan_chains.txt w]
puts $report "# chain position instance"
set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
foreach flops $chains {
  set flops [keep_sync_inside $flops]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  set length 0
  set last_x ""
  foreach flop $flops {
    lassign $flop name x y sync inst
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "scan_q_${chain}_$position"]
      $output connect $net
    }
    if { $last_x ne "" } {
      incr length [expr { abs($x - $last_x) + abs($y - $last_y) }]
    }
    set last_x $x
    set last_y $y
    puts $report "$chain $position $name"
    incr position
  }

  # Take scan_out off the constant that the netlist ties it to
  set port [$block findBTerm "scan_out\[$chain\]"]
  $port disconnect
  $port connect $net
  set last [lindex $flops end]
  puts [format "scan: chain %d, %d flops, %.0f um between flops, ends on %s" $chain $position \
    [expr { $length / double($dbu) }] [lindex $last 0]]
  incr chain
}
close $report

# Check that every scan flop is stitched once
set unstitched 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(SCAN_CELLS) && [[$inst findITerm SCD] getNet] eq "NULL" } {
    incr unstitched
  }
}
if { $unstitched } {
  error "$unstitched scan flops are not on a chain"
}
puts "scan: [llength [$scan_enable getITerms]] scan enable pins on scan_en"

# Build the scan enable tree bottom up. Each level gathers at most eight pins that share a
# square of the grid under one buffer at their centre, and the grid widens by the square root
# of eight a level. repair_design left alone builds chains of small buffers 7 ns deep here.
set loads {}
foreach iterm [$scan_enable getITerms] {
  set box [$iterm getBBox]
  lappend loads [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
}
set grid [expr { $::env(SCAN_ENABLE_GRID) * $dbu }]
set level 0
set created 0
while { [llength $loads] > $::env(SCAN_ENABLE_FANOUT) } {
  set cell [lindex $::env(SCAN_ENABLE_BUFFERS) [expr { min($level, [llength $::env(SCAN_ENABLE_BUFFERS)] - 1) }]]
  set master [[ord::get_db] findMaster $cell]
  set squares [dict create]
  foreach load $loads {
    lassign $load x y
    dict lappend squares [list [expr { int($x / $grid) }] [expr { int($y / $grid) }]] $load
  }
  set next {}
  foreach square [lsort [dict keys $squares]] {
    set members [lsort -integer -index 0 [dict get $squares $square]]
    for { set first 0 } { $first < [llength $members] } { incr first $::env(SCAN_ENABLE_FANOUT) } {
      set group [lrange $members $first [expr { $first + $::env(SCAN_ENABLE_FANOUT) - 1 }]]
      set name "scan_enable_${level}_[incr created]"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr { $sum_x / [llength $group] }]
      set y [expr { $sum_y / [llength $group] }]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set input [$buffer findITerm A]
      $input connect $scan_enable
      lappend next [list $x $y $input]
    }
  }
  puts "scan: enable tree level $level, [llength $next] $cell buffers"
  set loads $next
  set grid [expr { $grid * sqrt($::env(SCAN_ENABLE_FANOUT)) }]
  incr level
}
check_constraints scan

# Repair long wires and the new loads
estimate_parasitics -placement
repair_design

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/scan_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/scan_hold.txt
tee -file $reports/scan_summary.txt { report_worst_slack -max -digits 3 }
tee -append -file $reports/scan_summary.txt { report_tns -digits 3 }
tee -append -file $reports/scan_summary.txt { report_worst_slack -min -digits 3 }
report_design_area

write_db $build/4_1_scan.odb
puts "scan: wrote $build/4_1_scan.odb"

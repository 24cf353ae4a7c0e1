# Floorplan of acq

source flow/load.tcl

# Read the netlist and constraints
read_verilog $build/1_synth.v
link_design $::env(DESIGN)
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

# Drop the buffers that ABC added, so that placement repairs from clean logic
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*" *]]
remove_buffers
puts "flow: removed $buffers_before synthesis buffers"

# Size the core on the row and site grid
foreach lib [[ord::get_db] getLibs] {
  if { [set found [$lib findSite CoreSite]] ne "NULL" } {
    set site $found
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set master [[ord::get_db] findMaster $::env(MACRO)]
set macro_width [$master getWidth]
set macro_height [$master getHeight]
set target_width [expr { round($::env(CORE_WIDTH) * $dbu) }]
set target_height [expr { round($::env(CORE_HEIGHT) * $dbu) }]
set core_width [expr { round(double($target_width) / $site_width) * $site_width }]
set rows_below_north [expr { round(double($target_height - $macro_height) / $row_height) }]
set core_height [expr { $rows_below_north * $row_height + $macro_height }]

# Keep the die margin on the site grid across and on the row grid up
set margin_x [expr { int(ceil($::env(DIE_MARGIN) * $dbu / double($site_width))) * $site_width }]
set margin_y [expr { int(ceil($::env(DIE_MARGIN) * $dbu / double($row_height))) * $row_height }]
set die_ux [expr { $core_width + 2 * $margin_x }]
set die_uy [expr { $core_height + 2 * $margin_y }]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [microns $die_ux] [microns $die_uy]] \
  -core_area [list [microns $margin_x] [microns $margin_y] [microns [expr { $die_ux - $margin_x }]] \
    [microns [expr { $die_uy - $margin_y }]]]

# The core ends on the north macros' top edge, part of a row above the last full row, because
# the macro height (191.34 um) is not a whole number of rows. Set it back after the rows trim it.
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr { $core_lx + $core_width }]
set core_uy [expr { $core_ly + $core_height }]
odb::Rect core_rect $core_lx $core_ly $core_ux $core_uy
$block setCoreArea core_rect
set core [$block getCoreArea]
if { [$core xMax] != $core_ux || [$core yMax] != $core_uy || [$core yMin] != $core_ly } {
  error "core came out at ([microns [$core xMin]] [microns [$core yMin]]) ([microns [$core xMax]] [microns [$core yMax]])"
}
puts "flow: core [microns $core_width] x [microns $core_height] um, die [microns $die_ux] x [microns $die_uy] um"

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Find each macro by its role in the instance path
proc find_macro { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(MACRO) && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "macro pattern '$pattern' matches [llength $found] instances"
  }
  return [lindex $found 0]
}
set lanes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $::env(MACRO) && [regexp {bank0} [$inst getName]] } {
    incr lanes
  }
}
set macros [dict create ring_mem0 [find_macro ring_mem0] ring_mem1 [find_macro ring_mem1] \
  score_mem [find_macro score_mem]]
set north_row [list ring_mem0]
set south_row [list ring_mem1]
for { set lane 0 } { $lane < $lanes } { incr lane } {
  dict set macros bank0_$lane [find_macro "lane\\D*${lane}\\D.*bank0"]
  dict set macros bank1_$lane [find_macro "lane\\D*${lane}\\D.*bank1"]
  lappend north_row bank0_$lane
  lappend south_row bank1_$lane
}
set macro_count [llength [get_cells -filter "ref_name == $::env(MACRO)" *]]
if { $macro_count != [dict size $macros] } {
  error "design has $macro_count macros, the floorplan places [dict size $macros]"
}

# Stop when a row of macros and its gaps is wider than the core
set columns [llength $north_row]
set gap_min [expr { round($::env(MACRO_GAP_MIN) * $dbu) }]
set row_width [expr { $columns * $macro_width + ($columns - 1) * $gap_min }]
if { $row_width > $core_width } {
  error "a row of $columns macros needs [microns $row_width] um, the core is [microns $core_width] um wide"
}

# Spread each row over the core width, in columns shared by both rows
set column_step [expr { double($core_width - $macro_width) / ($columns - 1) }]
set north_y [expr { $core_uy - $macro_height }]
for { set column 0 } { $column < $columns } { incr column } {
  set x [expr { $core_lx + int($column * $column_step / $site_width) * $site_width }]
  foreach { row y orient } [list $north_row $north_y R0 $south_row $core_ly MX] {
    set inst [dict get $macros [lindex $row $column]]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orient -exact
  }
}

# Put the score store at the west end of the band, centred between the rows
set score_y [expr { $core_ly + (($core_height - $macro_height) / 2 / $row_height) * $row_height }]
place_macro -macro_name [[dict get $macros score_mem] getName] \
  -location [list [microns $core_lx] [microns $score_y]] -orientation R0 -exact

# Check every macro is inside the core, on the grid and clear of the others
set grid [expr { round([[ord::get_db_tech] getManufacturingGrid]) }]
dict for { key inst } $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set lx [$box xMin]
  set ly [$box yMin]
  if { $lx < $core_lx || $ly < $core_ly || [$box xMax] > $core_ux || [$box yMax] > $core_uy } {
    error "macro $key lies outside the core"
  }
  if { $lx % $grid || $ly % $grid || ($lx - $core_lx) % $site_width || ($ly - $core_ly) % $row_height } {
    error "macro $key at ([microns $lx], [microns $ly]) is off the site or row grid"
  }
  dict for { other other_inst } $macros {
    set other_box [$other_inst getBBox]
    if { $other ne $key && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      error "macros $key and $other overlap"
    }
  }
  puts [format "flow: %-10s %-44s %4s at (%9s, %8s)" $key [$inst getName] [$inst getOrient] [microns $lx] [microns $ly]]
}

# Keep cells out of the gaps between macros and out of a halo round each
set halo [expr { round($::env(MACRO_HALO) * $dbu) }]
set widest_gap 0
foreach row [list $north_row $south_row] {
  for { set column 1 } { $column < $columns } { incr column } {
    set west [[dict get $macros [lindex $row [expr { $column - 1 }]]] getBBox]
    set east [[dict get $macros [lindex $row $column]] getBBox]
    if { [$east xMin] - [$west xMax] < $gap_min } {
      error "gap of [microns [expr { [$east xMin] - [$west xMax] }]] um before [lindex $row $column]"
    }
    set widest_gap [expr { max($widest_gap, [$east xMin] - [$west xMax]) }]
    puts "flow: gap of [microns [expr { [$east xMin] - [$west xMax] }]] um before [lindex $row $column]"
    odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]
  }
}
dict for { key inst } $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr { max($core_lx, [$box xMin] - $halo) }] \
    [expr { max($core_ly, [$box yMin] - $halo) }] [expr { min($core_ux, [$box xMax] + $halo) }] \
    [expr { min($core_uy, [$box yMax] + $halo) }]
}

# Cut the rows under macros and halos, and drop the short rows left in the gaps
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) \
  -row_min_width [microns [expr { $widest_gap + $site_width }]]

# Expand bus ranges such as rpt_data[0:63] in the order written
proc expand_pins { names } {
  set expanded {}
  foreach name $names {
    if { [regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> base first last] } {
      set step [expr { $last >= $first ? 1 : -1 }]
      for { set bit $first } { $bit != $last + $step } { incr bit $step } {
        lappend expanded "$base\[$bit\]"
      }
    } else {
      lappend expanded $name
    }
  }
  return $expanded
}
# Read the pin file, joining lines that share an edge and a gap
set pin_file [open $::env(PIN_FILE)]
set groups [dict create]
while { [gets $pin_file line] >= 0 } {
  set line [string trim $line]
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  set pins [expand_pins [lassign $line edge from to layers]]
  foreach pin $pins {
    dict lappend groups [list $edge $from $to] [list $pin [split $layers ,]]
  }
}
close $pin_file

# Spread each group over the span between its two macros
set placed_pins {}
set end_margin [expr { round($::env(PIN_END_MARGIN) * $dbu) }]
dict for { key entries } $groups {
  lassign $key edge from to
  set vertical_edge [expr { $edge in {east west} }]
  set from_box [[dict get $macros $from] getBBox]
  set to_box [[dict get $macros $to] getBBox]
  if { $vertical_edge } {
    set from_span [list [$from_box yMin] [$from_box yMax]]
    set to_span [list [$to_box yMin] [$to_box yMax]]
    set pitch [expr { round(0.42 * $dbu) }]
    set size {1.0 0.2}
  } else {
    set from_span [list [$from_box xMin] [$from_box xMax]]
    set to_span [list [$to_box xMin] [$to_box xMax]]
    set pitch [expr { round(0.48 * $dbu) }]
    set size {0.2 1.0}
  }
  if { [lindex $from_span 1] <= [lindex $to_span 0] } {
    set start [expr { [lindex $from_span 1] + $end_margin }]
    set stop [expr { [lindex $to_span 0] - $end_margin }]
  } else {
    set start [expr { [lindex $from_span 0] - $end_margin }]
    set stop [expr { [lindex $to_span 1] + $end_margin }]
  }
  set step [expr { double($stop - $start) / [llength $entries] }]
  if { abs($step) < 2 * $pitch } {
    error "pins between $from and $to on the $edge edge are closer than two tracks"
  }

  # Use layers that run across the edge, in turn
  set index 0
  foreach entry $entries {
    lassign $entry pin layers
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
    if { ($vertical_edge && $direction ne "HORIZONTAL") || (!$vertical_edge && $direction ne "VERTICAL") } {
      error "layer $layer does not run across the $edge edge"
    }
    if { [$block findBTerm $pin] eq "NULL" } {
      error "pin $pin of $::env(PIN_FILE) is not a port of $::env(DESIGN)"
    }
    set along [expr { round(($start + ($index + 0.5) * $step) / $pitch) * $pitch }]
    switch $edge {
      north { set location [list [microns $along] [microns $die_uy]] }
      south { set location [list [microns $along] 0] }
      east { set location [list [microns $die_ux] [microns $along]] }
      west { set location [list 0 [microns $along]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed_pins $pin
    incr index
  }
  puts "flow: [llength $entries] pins on the $edge edge between $from and $to"
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set count [llength [lsearch -exact -all $placed_pins [$bterm getName]]]
  if { $count != 1 } {
    error "port [$bterm getName] is listed $count times in $::env(PIN_FILE)"
  }
}

# Swap flops for scan flops ahead of the power grid
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
set scan_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*" *]]
set plain_flops [llength [get_cells -filter "ref_name =~ sg13g2_dfrbp*" *]]
puts "flow: $scan_flops scan flops, $plain_flops plain flops"

# Report and write the floorplan
report_design_area
write_db $build/2_1_floorplan.odb
puts "flow: wrote $build/2_1_floorplan.odb"

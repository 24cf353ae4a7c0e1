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
source flow/pins.tcl
set macros [macro_roles]
set lanes [expr { ([dict size $macros] - 3) / 2 }]
set north_row [list ring_mem0]
set south_row [list ring_mem1]
for { set lane 0 } { $lane < $lanes } { incr lane } {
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

# Place every pin from the pin file
set placed_pins {}
dict for { key entries } [read_pin_groups $::env(PIN_FILE)] {
  lappend placed_pins {*}[place_pin_group $macros $key $entries]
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

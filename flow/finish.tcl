# Finishing of acq

source flow/load.tcl
read_db $build/5_3_repair.odb
set block [ord::get_db_block]
set reports $build/reports

# Fill every free site. Fill cells carry only the Metal1 rails, so they cannot touch the
# routed wires, and decap cells are left out because they break M1.b beside some cells.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count the free sites that are left
set site_area 0
set used_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_area [expr { $site_area + double([$box dx]) * [$box dy] }]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE CORE_SPACER CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW} } {
    set used_area [expr { $used_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
set fillers [llength [get_cells -quiet -filter "ref_name =~ sg13g2_fill_*" *]]
set dbu [$block getDbUnitsPerMicron]
set empty [expr { ($site_area - $used_area) / $dbu / $dbu }]
puts [format "flow: %d fill cells, %.1f um2 of the rows left empty" $fillers $empty]
if { $empty > 1.0 } {
  error "rows still have free sites after filling"
}

# Check the supply nets, the antennas and the routing once more
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/final_power_grid_$net.txt
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
set antenna_nets [check_antennas -report_file $reports/final_antennas.txt]
if { $antenna_nets } {
  error "$antenna_nets nets break the antenna rules (see $reports/final_antennas.txt)"
}
report_design_area

# Write the final database and its DEF
write_db $build/6_final.odb
write_def $build/6_final.def
puts "flow: wrote $build/6_final.odb and $build/6_final.def"

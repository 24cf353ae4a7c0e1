# Power grid of acq

source flow/load.tcl
read_db $build/2_1_floorplan.odb
set block [ord::get_db_block]

# Tie cell and macro supplies to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails joined by via stacks to TopMetal1 straps, which are the block's pins.
# Metal5 straps are kept to the macros, because over the rows they block the via stacks of
# every rail near them (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer $::env(SUPPLY_PIN_LAYER) -width $::env(STRAP_TM1_WIDTH) \
  -pitch $::env(STRAP_TM1_PITCH) -offset $::env(STRAP_TM1_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $::env(SUPPLY_PIN_LAYER)]

# Macro grid: Metal5 straps across the upright Metal4 supply pins of each SRAM
define_pdn_grid -name macros -macro -cells $::env(MACRO) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width $::env(MACRO_M5_WIDTH) \
  -pitch $::env(MACRO_M5_PITCH) -offset $::env(MACRO_M5_OFFSET)
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers [list Metal5 $::env(SUPPLY_PIN_LAYER)]

# Build the grid
pdngen

# Stop on any supply pin or strap that does not reach the block's pins
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/power_grid_$net.txt
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
puts "flow: power grid connected"

write_db $build/2_2_pdn.odb
puts "flow: wrote $build/2_2_pdn.odb"

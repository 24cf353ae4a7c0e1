# Functional ECO of a revision: route, fill and time the patched layout. ECO_INPUT and
# ECO_OUTPUT, where set, name the patched database and the result in the build folder (by default
# 6_1_patched.odb and 6_final.odb with its DEF).

set flow_corners {slow fast}
source flow/load.tcl
set eco_input [expr { [info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_1_patched" }]
set eco_output [expr { [info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "6_final" }]
read_db $build/$eco_input.odb
source $::env(RC_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach { layer adjustment } $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set reports $build/reports
set parasitics $build/parasitics
file mkdir $parasitics $reports
set start [clock seconds]
set stage_name $::env(ECO_TAG)
source flow/eco.tcl
source flow/eco_route.tcl

# Take the wires off the nets whose low metal crosses a new or moved cell as well. Their wires
# cover the cell's pins, and the router, which holds them, would otherwise short the new wires
# into them.
write_def $build/${stage_name}_patched.def
exec $::env(PYTHON) flow/nets_over_cells.py --def $build/${stage_name}_patched.def --cell-lef $::env(CELL_LEF) \
  --summary $reports/${stage_name}_patch.json --skip $reports/${stage_name}_nets.txt \
  --out $reports/${stage_name}_crossing_nets.txt >@ stdout
file delete $build/${stage_name}_patched.def
set crossing [split [string trim [read [set channel [open $reports/${stage_name}_crossing_nets.txt]]]] \n]
close $channel
foreach name $crossing {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}

# Route the nets that the patch changed, with every other wire held
route_held ${stage_name}_route
set summary [list "[llength $crossing] nets over new or moved cells routed again" $::route_summary]

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $build/$eco_output.odb
write_def $build/$eco_output.def
puts "$stage_name: wrote $build/$eco_output.odb and $build/$eco_output.def"

# Time the layout at both corners
extract_corners final
set ::clock_tree_built 1
read_constraints
lappend summary {*}[report_corners final]

# Hold every path through a changed or rerouted net to the margin at the slow corner, so that the
# extraction's spread against sign-off cannot take it below zero
set changed {}
foreach name [concat [split [string trim [read [set channel [open $reports/${stage_name}_nets.txt]]]] \n] $crossing] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
    lappend changed {*}[get_nets -quiet $name]
  }
}
close $channel
if { [llength $changed] } {
  report_checks -path_delay max -scenes slow -through $changed -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 > $reports/${stage_name}_changed_setup_slow.txt
  report_checks -path_delay min -scenes fast -through $changed -group_path_count 20 -endpoint_path_count 1 \
    -digits 3 > $reports/${stage_name}_changed_hold_fast.txt
}
# A stage with no net to route keeps the timing of the stage before it, which the report above
# gives for the whole design
set worst {}
if { [llength $changed] == 0 } {
  lappend summary "no changed or rerouted nets"
  set worst [list $::env(R11_SETUP_MARGIN) 0]
}
foreach { side corner } [expr { [llength $changed] ? {max slow min fast} : {} }] {
  set paths [find_timing_paths -path_delay $side -scenes $corner -through $changed -group_path_count 1 \
    -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    error "$stage_name: no timed path through the changed nets at the $corner corner"
  }
  set slack [expr { 1e9 * [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]] }]
  lappend summary [format "changed and rerouted nets %s %s worst %.3f ns" $corner \
    [expr { $side eq "max" ? "setup" : "hold" }] $slack]
  lappend worst $slack
}
set channel [open $reports/${stage_name}_summary.txt w]
puts $channel [join $summary \n]
close $channel
puts "$stage_name: [join $summary "\n$stage_name: "]"
lassign $worst setup hold
if { $setup < $::env(R11_SETUP_MARGIN) || $hold < 0 } {
  error [format "$stage_name: a path through a changed net keeps %.3f ns of setup (margin %.3f) and %.3f ns of hold" \
    $setup $::env(R11_SETUP_MARGIN) $hold]
}
puts [format "$stage_name: done after %.1f min" [expr { ([clock seconds] - $start) / 60.0 }]]

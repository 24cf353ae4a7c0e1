# Constraints of one mode for hand-off

source flow/load.tcl
read_db $build/6_final.odb
set mode $::env(SIGNOFF_MODE)

# Read the slow extraction, because the port budgets refer to the register nearest the mean
# clock arrival, which the wires decide
read_spef $build/views/$::env(DESIGN)_slow.spef
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $build/views/$::env(DESIGN)_$mode.sdc
puts "flow: wrote $build/views/$::env(DESIGN)_$mode.sdc"

# Synthesis of acq

yosys -import

set build $::env(BUILD_DIR)
set cell_lib [lindex $::env(SLOW_LIBS) 0]
file mkdir $build/reports

# Read kit cells and macros as black boxes
foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib $lib
}

# Read the RTL
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
read_slang -D SYNTHESIS --top $::env(DESIGN) {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $::env(DESIGN)

# Elaborate and flatten
synth -top $::env(DESIGN) -flatten -run :fine
opt_clean -purge

# Map adders to parallel-prefix carry trees, because the default carry chain ripples
techmap -map +/techmap.v -map +/choices/han-carlson.v

# Map to generic gates without ABC
synth -top $::env(DESIGN) -run fine:check -noabc

# Name each flop after the bit that it drives
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean

# Map flops to the slow library
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# Map logic for delay at the core clock
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
set liberty_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend liberty_args -liberty $lib
}
puts "synth: mapping logic at $::env(CLOCK_PERIOD_PS) ps"
abc -script $::env(ABC_SCRIPT) -D $::env(CLOCK_PERIOD_PS) -constr $build/abc.constr \
  -liberty $cell_lib {*}$dont_use

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HIGH) -locell {*}$::env(TIE_LOW)
opt_clean -purge

# Report and write the netlist
tee -o $build/reports/synth_check.txt check -mapped
tee -q -o $build/reports/synth_stat.json stat -json {*}$liberty_args
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
puts "synth: wrote $build/1_synth.v"

# Kit views and shared steps

set build $::env(BUILD_DIR)
file mkdir $build/reports

# Read the kit's views
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)

# Read the slow libraries, or each corner's under its own name where the stage names corners in
# flow_corners. OpenSTA refuses a library without a corner once two corners are defined.
if { [info exists ::flow_corners] } {
  define_corners {*}$::flow_corners
  foreach corner $::flow_corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
  }
}

# Read the SDC and stop on any constraint that matches nothing, so that a renamed port or
# register cannot silently drop a constraint.
proc read_constraints { } {
  set log $::build/reports/sdc_read.txt
  tee -file $log [list read_sdc $::env(SDC_FILE)]
  set text [read [set channel [open $log]]]
  close $channel
  if { [regexp -line {^\[(WARNING|ERROR) STA-[0-9]+\].*$} $text problem] } {
    error "SDC $::env(SDC_FILE) is not clean: $problem (see $log)"
  }
  puts "flow: read $::env(SDC_FILE)"
}

# Stop on unconstrained endpoints, unclocked registers and loops. The scan data and enable
# pins of the scan flops are left out until the chains are stitched after placement.
proc check_constraints { stage } {
  set log $::build/reports/${stage}_check_setup.txt
  tee -quiet -file $log { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
  set problems {}
  set scan_pins 0
  set reset_pins 0
  foreach line [split [read [set channel [open $log]]] \n] {
    if { [regexp {/(SCD|SCE)$} [string trim $line]] } {
      incr scan_pins
    } elseif { [regexp {_reset_sync\.stage[^/]*/D$} [string trim $line]] } {
      # The reset ports are asynchronous and bounded by set_max_delay alone, which check_setup
      # counts as unconstrained at the first synchronizer stage.
      incr reset_pins
    } elseif { [string trim $line] ne "" && ![regexp {unconstrained endpoints\.$} $line] } {
      lappend problems [string trim $line]
    }
  }
  close $channel
  if { [llength $problems] } {
    error "check_setup found [llength $problems] problems (see $log):\n[join [lrange $problems 0 9] \n]"
  }
  puts "flow: check_setup clean, $scan_pins unstitched scan pins and $reset_pins reset synchronizer inputs left out"
}

# Detailed routing with antenna repair

# Route in detail, repair what the routed wires still break, and stop on antennas, router
# markers or open nets
proc route_in_detail { name } {
  set start [clock seconds]
  set drc $::reports/${name}_drc.rpt
  set options [list -output_drc $drc -output_maze $::build/logs/${name}_maze.log \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$options
  puts [format "flow: %s detailed route took %.1f min" $name [expr { ([clock seconds] - $start) / 60.0 }]]

  for { set round 1 } { $round <= $::env(ANTENNA_ROUNDS) } { incr round } {
    if { ![check_antennas] } {
      break
    }
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement -verbose
    detailed_route {*}$options
    puts "flow: $name antenna round $round done"
  }

  set antenna_nets [check_antennas -report_file $::reports/${name}_antennas.txt]
  set markers 0
  if { [file exists $drc] } {
    set markers [llength [regexp -all -inline {violation type:} [read [set channel [open $drc]]]]]
    close $channel
  }
  set open_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
      && [$net getWire] eq "NULL" } {
      incr open_nets
    }
  }
  set ::route_summary "$antenna_nets antenna nets, $markers router markers, $open_nets unrouted nets"
  puts "flow: $name $::route_summary"
  if { $antenna_nets || $markers || $open_nets } {
    write_db $::build/${name}_failed.odb
    error "$name routing is not clean (see $::reports/${name}_antennas.txt and $drc)"
  }
}

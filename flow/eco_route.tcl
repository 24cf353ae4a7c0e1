# Routing of changed nets with every other wire held

# Return whether a net is a signal or clock net with pins to join but no wire
proc needs_wire { net } {
  return [expr { ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" \
    && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 }]
}

# The detailed router routes every regular net of its session again, so the changed nets are
# routed in a scratch session of their own, from a DEF in which every other routed net is a
# special net with its exact wiring. The scratch session is this script started again with
# ECO_ROUTE_SCRATCH set to its work folder.
if { [info exists ::env(ECO_ROUTE_SCRATCH)] } {
  set work $::env(ECO_ROUTE_SCRATCH)
  set layers $::env(ECO_ROUTE_TRY_LAYERS)
  set start [clock seconds]
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(MACRO_LEF)
  read_def $work/held.def
  set block [ord::get_db_block]
  puts "eco_route: scratch design read after [expr { [clock seconds] - $start }] s"

  # Set the layers of this try and the flow's global-route adjustments
  set_routing_layers -signal $layers
  foreach { layer adjustment } $::env(ROUTE_LAYER_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Route the regular nets, which are the changed ones
  global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -verbose
  set options [list -output_drc $work/drc.rpt -output_maze $work/maze.log \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1]
  detailed_route {*}$options
  puts "eco_route: scratch detailed route done after [expr { [clock seconds] - $start }] s"

  # Repair antennas. A diode may only take a free site, so every cell is locked first. Fill
  # covers every free site of a finished layout, so it is taken out here and put back in the
  # design after the new wires are copied. The placement is checked there, since here the
  # held wires count as blockages over every cell (DPL-0010).
  set diode_master $::env(ANTENNA_DIODE)
  set old_diodes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $diode_master } {
      dict set old_diodes [$inst getName] 1
    }
  }
  for { set round 1 } { $round <= $::env(ANTENNA_ROUNDS) } { incr round } {
    if { ![check_antennas] } {
      break
    }
    if { $round == 1 } {
      foreach inst [$block getInsts] {
        if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } {
          odb::dbInst_destroy $inst
        } elseif { [$inst getPlacementStatus] eq "PLACED" } {
          $inst setPlacementStatus LOCKED
        }
      }
    }
    repair_antennas $diode_master -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$options
    puts "eco_route: scratch antenna round $round done"
  }
  set antenna_nets [check_antennas -report_file $work/antennas.txt]

  # Note the new diodes with their places and nets
  set diodes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $diode_master && ![dict exists $old_diodes [$inst getName]] } {
      set net [[$inst findITerm A] getNet]
      lappend diodes [list [$inst getName] {*}[$inst getLocation] [$inst getOrient] [$net getName]]
    }
  }

  # Count the router's markers, and sort the held nets that they name by whether their wires
  # stay within the layers of this try
  set markers 0
  set named {}
  set channel [open $work/drc.rpt]
  foreach line [split [read $channel] \n] {
    if { [string match "violation type:*" $line] } {
      incr markers
    }
    foreach { - name } [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} } {
        dict set named $name 1
      }
    }
  }
  close $channel
  lassign [split $layers -] bottom top
  set tech [ord::get_db_tech]
  set lowest [[$tech findLayer $bottom] getRoutingLevel]
  set highest [[$tech findLayer $top] getRoutingLevel]
  set releasable {}
  set outside {}
  foreach name [dict keys $named] {
    set levels {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] } {
          set via [expr { [$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia] }]
          lappend levels [[$via getTopLayer] getRoutingLevel]
        } else {
          lappend levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    # Metal1 holds only the via landings on the pins
    if { [tcl::mathfunc::max {*}$levels] <= $highest && [tcl::mathfunc::min {*}$levels] >= $lowest - 1 } {
      lappend releasable $name
    } else {
      lappend outside $name
    }
  }

  # Count the changed nets that are left without a wire
  set open_nets 0
  foreach net [$block getNets] {
    if { [needs_wire $net] } {
      incr open_nets
    }
  }

  # Write the result for the design's session
  write_db $work/routed.odb
  set channel [open $work/result.tcl w]
  foreach variable {markers antenna_nets open_nets releasable outside diodes} {
    puts $channel [list set $variable [set $variable]]
  }
  close $channel
  puts "eco_route: scratch $markers markers, $antenna_nets antenna nets, $open_nets unrouted nets,\
    [llength $diodes] new diodes, after [expr { [clock seconds] - $start }] s"
  exit
}

set ::eco_route_folder [file dirname [file normalize [info script]]]

# Copy a net's wire from the scratch block. Layers, vias and pins are found by name, because the
# two databases have their own technology objects.
proc copy_wire { source_net net } {
  set block [$net getBlock]
  set tech [ord::get_db_tech]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set source [$source_net getWire]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  $encoder begin [odb::dbWire_create $net]
  set junctions [dict create]
  while { [set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    switch [dict get $::wire_opcodes $opcode] {
      PATH {
        $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      JUNCTION {
        $encoder newPath [dict get $junctions [$decoder getJunctionValue]] [$decoder getWireType]
      }
      SHORT {
        $encoder newPathShort [dict get $junctions [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      VWIRE {
        $encoder newPathVirtualWire [dict get $junctions [$decoder getJunctionValue]] \
          [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
      }
      POINT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      }
      POINT_EXT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      }
      TECH_VIA {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      }
      VIA {
        set source_via [$decoder getVia]
        set via [$block findVia [$source_via getName]]
        if { $via eq "NULL" } {
          set via [odb::dbVia_copy $block $source_via]
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      }
      RECT {
        # Read the patch from the wire's data, since getRect is not wrapped for Tcl
        set index [$decoder getJunctionId]
        set offsets {}
        for { set k 0 } { $k < 4 } { incr k } {
          lappend offsets [$source getData [expr { $index + $k }]]
        }
        $encoder addRect {*}$offsets
      }
      ITERM {
        set iterm [$decoder getITerm]
        set inst [$block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
      RULE {
        error "net [$net getName] has a non-default rule in its new wire"
      }
    }
  }
  $encoder end

  # Delete the codecs through their commands. A direct delete leaves the command behind, and
  # the next codec at the same address replaces it and frees that codec (a double free).
  rename $decoder ""
  rename $encoder ""
}
set wire_opcodes [dict create]
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
  dict set wire_opcodes [set ::odb::dbWireDecoder_$name] $name
}

# Route every signal and clock net of the current design that has pins to join but no wire,
# holding every other wire, and copy the new wires in. Each try runs in a new scratch session.
# A try that leaves markers on held nets releases those nets into the next try, as long as
# their wires lie within the try's layers; otherwise the next layer range is tried.
proc route_held { name } {
  set block [ord::get_db_block]
  set work $::env(BUILD_DIR)/$name
  file mkdir $work
  set start [clock seconds]
  set route {}
  foreach net [$block getNets] {
    if { [needs_wire $net] } {
      lappend route [$net getName]
    }
  }
  set changed [llength $route]
  if { $changed == 0 } {
    # Nothing to route: the design stays as it is, and is still checked
    set antenna_nets [check_antennas -report_file $work/antennas_final.txt]
    set ::route_summary "0 nets routed, 0 new diodes, $antenna_nets antenna nets"
    puts "eco_route: $::route_summary"
    if { $antenna_nets } {
      error "eco_route: the design is not clean (see $work/antennas_final.txt)"
    }
    return
  }
  write_def $work/design.def
  puts "eco_route: $changed nets to route, design written after [expr { [clock seconds] - $start }] s"

  # Try each layer range, releasing blocking held nets between tries
  set python [expr { [info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3" }]
  set openroad [expr { [info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad" }]
  set try 0
  set clean 0
  foreach layers $::env(ECO_ROUTE_LAYERS) {
    for { set round 1 } { $round <= $::env(ECO_ROUTE_ROUNDS) && !$clean } { incr round } {
      incr try
      set channel [open $work/route_nets.txt w]
      puts $channel [join $route \n]
      close $channel
      exec $python $::eco_route_folder/hold_nets.py --def $work/design.def --tech-lef $::env(TECH_LEF) \
        --route $work/route_nets.txt --out $work/held.def >@ stdout
      set try_start [clock seconds]
      exec env ECO_ROUTE_SCRATCH=$work ECO_ROUTE_TRY_LAYERS=$layers $openroad -no_init -no_splash -exit \
        -threads [ord::thread_count] [file join $::eco_route_folder eco_route.tcl] > $work/try_$try.log 2>@1
      source $work/result.tcl
      file copy -force $work/drc.rpt $work/try_${try}_drc.rpt
      puts [format "eco_route: try %d on %s routed %d nets in %.1f min: %d markers, %d antenna nets,\
        %d unrouted, %d held nets to release, %d held nets beyond the layers (see %s)" $try $layers \
        [llength $route] [expr { ([clock seconds] - $try_start) / 60.0 }] $markers $antenna_nets $open_nets \
        [llength $releasable] [llength $outside] $work/try_$try.log]
      set clean [expr { $markers == 0 && $antenna_nets == 0 && $open_nets == 0 }]
      if { $clean || [llength $releasable] == 0 } {
        break
      }
      lappend route {*}$releasable
    }
    if { $clean } {
      break
    }
  }
  if { !$clean } {
    error "eco_route: no clean route after $try tries (see $work)"
  }

  # Copy the new wires into the design
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $work/routed.odb
  set source_block [[$scratch getChip] getBlock]
  foreach net_name $route {
    copy_wire [$source_block findNet $net_name] [$block findNet $net_name]
  }
  odb::dbDatabase_destroy $scratch
  puts "eco_route: [llength $route] wires copied, [expr { [llength $route] - $changed }] of them on released nets"

  # Place the new diodes, each in place of the fill under it, and fill the rows again
  set fill_removed 0
  set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  foreach diode $diodes {
    lassign $diode diode_name x y orient net_name
    set inst [odb::dbInst_create $block $diode_master $diode_name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect [$block findNet $net_name]
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if { [[$other getMaster] getName] in $::env(FILL_CELLS) && [$box xMin] < [$other_box xMax] \
        && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
        odb::dbInst_destroy $other
        incr fill_removed
      }
    }
  }
  if { $fill_removed } {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  check_placement -verbose

  # Check the whole design
  set antenna_nets [check_antennas -report_file $work/antennas_final.txt]
  set open_nets 0
  foreach net [$block getNets] {
    if { [needs_wire $net] } {
      incr open_nets
    }
  }
  set ::route_summary "[llength $route] nets routed in $try tries, [llength $diodes] new diodes,\
    $antenna_nets antenna nets, $markers router markers, $open_nets unrouted nets"
  puts [format "eco_route: %s after %.1f min" $::route_summary [expr { ([clock seconds] - $start) / 60.0 }]]
  if { $antenna_nets || $open_nets } {
    error "eco_route: the design is not clean after the copy (see $work/antennas_final.txt)"
  }
}

# Run on its own on ECO_ROUTE_IN, writing ECO_ROUTE_OUT and a DEF beside it
if { [info exists ::env(ECO_ROUTE_IN)] } {
  read_db $::env(ECO_ROUTE_IN)
  route_held eco_route
  write_db $::env(ECO_ROUTE_OUT)
  write_def [file rootname $::env(ECO_ROUTE_OUT)].def
  puts "eco_route: wrote $::env(ECO_ROUTE_OUT)"
}

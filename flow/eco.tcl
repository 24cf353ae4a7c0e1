# Incremental changes on a routed layout

# Extract with the platform's rules and scale them for each corner as for the hand-off views.
# adjust_rc sets the factor against the nominal values and keeps it across extractions, so it
# is set back to 1 before each extraction.
define_process_corner -ext_model_index 0 X
proc extract_corners { name } {
  adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner $::flow_corners {
    set scale $::env(RC_SCALE_[string toupper $corner])
    adjust_rc -res_factor $scale -cc_factor $scale -gndc_factor $scale
    write_spef $::parasitics/${name}_$corner.spef
    read_spef -corner $corner $::parasitics/${name}_$corner.spef
  }
  puts [format "flow: extracted %s at %s after %.1f min" $name $::flow_corners \
    [expr { ([clock seconds] - $::start) / 60.0 }]]
}

# Write the worst paths and the slack of each corner, and return the slack figures
proc report_corners { name } {
  set figures {}
  foreach corner $::flow_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
      -digits 3 > $::reports/${::stage_name}_${name}_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 3 \
      > $::reports/${::stage_name}_${name}_hold_$corner.txt
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set line [format "%s %s %s worst %.3f ns total %.3f ns" $name $corner \
        [expr { $side eq "max" ? "setup" : "hold" }] \
        [expr { 1e9 * [sta::worst_slack_scene $scene $side] }] \
        [expr { 1e9 * [sta::total_negative_slack_scene_cmd $scene $side] }]]
      puts "flow: $line"
      lappend figures $line
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${::stage_name}_${name}_electrical.txt
  return $figures
}

# Return a net's pins, with each block pin's place
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend pins "[$bterm getName]@[$box xMin],[$box yMin]"
    }
  }
  return [lsort $pins]
}

# Note every cell's master and place and every net's pins ahead of the edits, and let the
# global router follow the edits from here
proc eco_begin { } {
  set ::eco_cells {}
  foreach inst [$::block getInsts] {
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set ::eco_nets {}
  foreach net [$::block getNets] {
    if { ![$net isSpecial] } {
      dict set ::eco_nets [$net getName] [eco_net_pins $net]
    }
  }
  set ::eco_start [clock seconds]
  global_route -start_incremental
  puts "eco: noted [dict size $::eco_cells] cells and [dict size $::eco_nets] nets"
}

# Legalize new, resized and moved cells only. Every other cell is locked meanwhile, so it keeps
# its place.
proc eco_legalize { } {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if { [dict exists $::eco_cells $name] && [$inst getPlacementStatus] eq "PLACED" \
      && [dict get $::eco_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# Sort the cells into added, resized, moved and removed, write them to a report, and return
# the nets whose pins changed or that touch a changed cell
proc eco_changes { report } {
  set channel [open $report w]
  set counts [dict create added 0 resized 0 moved 0 removed 0]
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { ![dict exists $::eco_cells $name] } {
      set change added
    } else {
      lassign [dict get $::eco_cells $name] old_master location orient
      if { $old_master ne $master } {
        set change resized
      } elseif { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
        set change moved
      } else {
        continue
      }
    }
    dict incr counts $change
    puts $channel "$change $name $master"
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] } {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  dict for { name entry } $::eco_cells {
    if { [$::block findInst $name] eq "NULL" } {
      dict incr counts removed
      puts $channel "removed $name [lindex $entry 0]"
    }
  }
  foreach net [$::block getNets] {
    set name [$net getName]
    if { ![$net isSpecial] && (![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [eco_net_pins $net]) } {
      dict set touched $name 1
    }
  }
  foreach name [lsort [dict keys $touched]] {
    puts $channel "net $name"
  }
  close $channel
  set line "cells added [dict get $counts added], resized [dict get $counts resized], moved [dict get $counts moved],\
    removed [dict get $counts removed]; [dict size $touched] nets touched"
  puts "eco: $line"
  return [list $line [dict keys $touched]]
}

# Route the changed nets again globally, then route every signal net in detail from its guide.
# A detailed route in a new session routes every net again, and the wires kept on untouched nets
# then clash with the new ones (569,277 markers in the first pass with only the touched,
# macro-pin and block-pin nets unwired), so every signal wire is taken off first.
proc eco_route { nets name } {
  set unwired 0
  foreach net [$::block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  puts "eco: [llength $nets] nets touched, wires removed from $unwired nets"
  global_route -end_incremental -congestion_report_file $::reports/${name}_congestion.rpt
  route_in_detail $name
  puts [format "eco: routed after %.1f min" [expr { ([clock seconds] - $::eco_start) / 60.0 }]]
}

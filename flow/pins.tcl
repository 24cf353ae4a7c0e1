# Macro roles and pin placement

# Find a macro by its role in the instance path
proc find_macro { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(MACRO) && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "macro pattern '$pattern' matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Return the macros by the names that the pin file uses
proc macro_roles { } {
  set macros [dict create ring_mem0 [find_macro ring_mem0] ring_mem1 [find_macro ring_mem1] \
    score_mem [find_macro score_mem]]
  set lane 0
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(MACRO) && [regexp {bank0} [$inst getName]] } {
      dict set macros bank0_$lane [find_macro "lane\\D*${lane}\\D.*bank0"]
      dict set macros bank1_$lane [find_macro "lane\\D*${lane}\\D.*bank1"]
      incr lane
    }
  }
  return $macros
}

# Expand bus ranges such as rpt_data[0:63] in the order written
proc expand_pins { names } {
  set expanded {}
  foreach name $names {
    if { [regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> base first last] } {
      set step [expr { $last >= $first ? 1 : -1 }]
      for { set bit $first } { $bit != $last + $step } { incr bit $step } {
        lappend expanded "$base\[$bit\]"
      }
    } else {
      lappend expanded $name
    }
  }
  return $expanded
}

# Read a pin file into groups keyed by edge and gap, joining lines that share both
proc read_pin_groups { file_name } {
  set channel [open $file_name]
  set groups [dict create]
  while { [gets $channel line] >= 0 } {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    set pins [expand_pins [lassign $line edge from to layers]]
    foreach pin $pins {
      dict lappend groups [list $edge $from $to] [list $pin [split $layers ,]]
    }
  }
  close $channel
  return $groups
}

# Spread a group of pins over the span between its two macros and return the pins placed
proc place_pin_group { macros key entries } {
  set dbu [$::block getDbUnitsPerMicron]
  set die [$::block getDieArea]
  lassign $key edge from to
  set vertical_edge [expr { $edge in {east west} }]
  set from_box [[dict get $macros $from] getBBox]
  set to_box [[dict get $macros $to] getBBox]
  if { $vertical_edge } {
    set from_span [list [$from_box yMin] [$from_box yMax]]
    set to_span [list [$to_box yMin] [$to_box yMax]]
    set pitch [expr { round(0.42 * $dbu) }]
    set size {1.0 0.2}
  } else {
    set from_span [list [$from_box xMin] [$from_box xMax]]
    set to_span [list [$to_box xMin] [$to_box xMax]]
    set pitch [expr { round(0.48 * $dbu) }]
    set size {0.2 1.0}
  }
  set end_margin [expr { round($::env(PIN_END_MARGIN) * $dbu) }]
  if { [lindex $from_span 1] <= [lindex $to_span 0] } {
    set start [expr { [lindex $from_span 1] + $end_margin }]
    set stop [expr { [lindex $to_span 0] - $end_margin }]
  } else {
    set start [expr { [lindex $from_span 0] - $end_margin }]
    set stop [expr { [lindex $to_span 1] + $end_margin }]
  }
  set step [expr { double($stop - $start) / [llength $entries] }]
  if { abs($step) < 2 * $pitch } {
    error "pins between $from and $to on the $edge edge are closer than two tracks"
  }

  # Use layers that run across the edge, in turn
  set placed {}
  set index 0
  foreach entry $entries {
    lassign $entry pin layers
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
    if { ($vertical_edge && $direction ne "HORIZONTAL") || (!$vertical_edge && $direction ne "VERTICAL") } {
      error "layer $layer does not run across the $edge edge"
    }
    if { [$::block findBTerm $pin] eq "NULL" } {
      error "pin $pin is not a port of $::env(DESIGN)"
    }
    set along [format %.3f [expr { round(($start + ($index + 0.5) * $step) / $pitch) * $pitch / double($dbu) }]]
    set die_ux [format %.3f [expr { [$die xMax] / double($dbu) }]]
    set die_uy [format %.3f [expr { [$die yMax] / double($dbu) }]]
    switch $edge {
      north { set location [list $along $die_uy] }
      south { set location [list $along 0] }
      east { set location [list $die_ux $along] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $pin
    incr index
  }
  puts "flow: [llength $entries] pins on the $edge edge between $from and $to"
  return $placed
}

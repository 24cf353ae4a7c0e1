# Compare the layer RC estimate with the extraction on routed nets
#
# For each driver pin in NET_PINS, reads the routed database BUILD_DIR/DB and prints the net's
# pin bounding box, its routed wire length on each layer, the wire capacitance that the
# platform's layer RC (RC_TCL) gives for those lengths, and the wire capacitance that the
# extraction rules (RCX_RULES, scaled by RC_SCALE) give. Run with OpenROAD:
#   env BUILD_DIR=build/acq DB=5_2_route.odb NET_PINS="pin ..." ... openroad -exit flow/net_layers.tcl

set build $::env(BUILD_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(MACRO_LEF)
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $build/$::env(DB)
set block [ord::get_db_block]

# The platform's capacitance per um of each routing layer, in pF
set layer_cap [dict create]
set channel [open $::env(RC_TCL)]
foreach line [split [read $channel] "\n"] {
  if { [regexp {set_layer_rc\s+-layer\s+(\S+).*-capacitance\s+(\S+)} $line -> layer cap] } {
    dict set layer_cap $layer $cap
  }
}
close $channel
if { [dict size $layer_cap] == 0 } {
  error "no set_layer_rc -capacitance in $::env(RC_TCL)"
}

# Routed length in um of each layer of a net's wire, vias left out
proc layer_lengths { net } {
  set lengths [dict create]
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    error "net [$net getName] has no routed wire"
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $shape] } {
      set box [$shape cget -shape]
      if { [$box isVia] } {
        continue
      }
      set layer [[$shape cget -layer] getName]
      set length [expr { max([$box getDX], [$box getDY]) / 1000.0 }]
      if { [dict exists $lengths $layer] } {
        set length [expr { $length + [dict get $lengths $layer] }]
      }
      dict set lengths $layer $length
    }
  }
  return $lengths
}

proc pin_box { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr { ([lindex $xs end] - [lindex $xs 0]) / 1000.0 }] \
            [expr { ([lindex $ys end] - [lindex $ys 0]) / 1000.0 }]]
}

set rows {}
foreach name $::env(NET_PINS) {
  set pin [get_pins $name]
  if { [llength $pin] != 1 } {
    error "pin $name not found"
  }
  set sta_net [get_nets -of_objects $pin]
  set net [sta::sta_to_db_net $sta_net]
  set lengths [layer_lengths $net]
  set estimate 0.0
  dict for { layer length } $lengths {
    if { ![dict exists $layer_cap $layer] } {
      error "no layer RC for $layer"
    }
    set estimate [expr { $estimate + $length * [dict get $layer_cap $layer] }]
  }
  lappend rows [list $name [get_full_name $sta_net] [pin_box $net] $lengths $estimate]
}

# Extract, scale to the corner and read the result back into the timer
set spef [file join [pwd] net_layers.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -res_factor $::env(RC_SCALE) -cc_factor $::env(RC_SCALE) -gndc_factor $::env(RC_SCALE)
write_spef $spef
read_spef $spef
file delete $spef

puts [format "%-40s %-13s %-44s %9s %9s" "driver pin" "pin box um" "routed um on Metal2 Metal3 Metal4 Metal5" \
        "layer RC" "extracted"]
foreach row $rows {
  lassign $row name net box lengths estimate
  sta::with_output_to_variable report [list report_net -digits 4 $net]
  if { ![regexp {Wire capacitance: ([0-9.]+)} $report -> extracted] } {
    error "no wire capacitance for $net"
  }
  set per_layer {}
  foreach layer { Metal2 Metal3 Metal4 Metal5 } {
    set length 0.0
    if { [dict exists $lengths $layer] } {
      set length [dict get $lengths $layer]
    }
    lappend per_layer [format "%6.0f" $length]
  }
  puts [format "%-40s %5.0f x %5.0f %-44s %7.3f pF %7.3f pF" $name {*}$box [join $per_layer " "] \
          $estimate $extracted]
}

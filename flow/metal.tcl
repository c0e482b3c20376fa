# Metal-only change on a routed level

# Load the released layout with its parasitics
# The released wires give the slack of the changed paths before the change.
proc load_released_layout {} {
  read_platform_libs {slow fast}
  read_db $::env(METAL_START)
  set_flow_rc
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(METAL_START_SPEF)
  }
  set ::clock_tree_built 1
  read_flow_constraints
  puts "metal: start from $::env(METAL_START)"
}

# Return the highest routing level that a net's wire reaches
proc wire_top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set top 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set level [[$decoder getLayer] getRoutingLevel]
    } else {
      continue
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}

# Return the spares of one role that are still free
# A spare is free while every input sits on its group's tie net and its
# output drives nothing.
proc free_spares {role} {
  set block [ord::get_db_block]
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp "^spare_(\\d+)_$role\$" [$inst getName]  -> group]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "spare_${group}_low"} {
          set free 0
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set free 0
      }
    }
    if {$free} {
      lappend spares $inst
    }
  }
  return $spares
}

# Count the free spares of each role
proc report_free_spares {label roles report} {
  set output [open $report a]
  foreach role $roles {
    set count [llength [free_spares $role]]
    set name [regsub {_\\d$} $role {}]
    puts $output "$label\t$name\t$count"
    puts "metal: $label, $count free spares of role $name"
  }
  close $output
}

# Return the middle of a pin in database units
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  return [list $x $y]
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Return the slack of a pin at each corner
proc pin_slacks {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  list [get_property $pin slack_max] [get_property $pin slack_min]
}

# Move a spare's input from its tie net to a net of the design
proc connect_spare_input {spare pin net} {
  set iterm [$spare findITerm $pin]
  set tie [$iterm getNet]
  if {$tie eq "NULL" || ![string match spare_*_low [$tie getName]]} {
    error "metal: [$spare getName]/$pin is not on its tie net"
  }

  # Release the spare and its tie net from dont_touch for the edit
  # Both are kept from repair on purpose, and the database refuses to change
  # their connections while the flag is set.
  $spare setDoNotTouch 0
  $tie setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $spare setDoNotTouch 1
  $tie setDoNotTouch 1
  return $tie
}

# Connect a spare's output to a net of the design
proc connect_spare_output {spare pin net} {
  $spare setDoNotTouch 0
  [$spare findITerm $pin] connect $net
  $spare setDoNotTouch 1
}

# Route the changed nets with every other wire held
# The changed nets lose their wires and are routed again on the layers up to
# max_layer, so that the masks above stay as they were. The router repairs a
# violation by routing the nets around it again, neighbours too, so every
# other net is held as fixed special wiring while it runs and gets its own
# wire back afterwards. With no other net left to route, the router also needs
# no access to the ports above max_layer. Any other net that the router still touched, or a
# changed net that reaches above max_layer, stops the stage.
proc route_changed_nets {nets min_layer max_layer report_dir} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set top_level [[$tech findLayer $max_layer] getRoutingLevel]

  # Keep a fingerprint of every other net's wire
  set fingerprints [dict create]
  foreach net [$block getNets] {
    if {[lsearch -exact $nets $net] < 0 && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set fingerprints [$net getName] [wire_fingerprint $net]
    }
  }

  # Guide the changed nets
  set dbu [$block getDbUnitsPerMicron]
  set lengths [dict create]
  foreach net $nets {
    dict set lengths [$net getName] 0
    if {[$net getWire] ne "NULL"} {
      dict set lengths [$net getName] [[$net getWire] getLength]
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  foreach net $nets {
    if {[llength [$net getGuides]] == 0} {
      error "metal: the global route gave [$net getName] no guides"
    }
  }

  # Hold every other net as special wiring
  set held {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  foreach name [dict keys $fingerprints] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $special]
  }
  puts "metal: [llength $held] other nets held as special wiring"

  detailed_route -output_drc $report_dir/metal_route_drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

  # Give the held nets their own wires back
  foreach entry $held {
    lassign $entry net wire special
    odb::dbSWire_destroy $special
    $net clearSpecial
    $wire attach $net
  }

  # Check the other nets and the changed nets' layers
  set touched {}
  dict for {name fingerprint} $fingerprints {
    if {[wire_fingerprint [$block findNet $name]] ne $fingerprint} {
      lappend touched $name
    }
  }
  if {[llength $touched] > 0} {
    error "metal: the router changed [llength $touched] other nets: [lrange $touched 0 19]"
  }
  foreach net $nets {
    set level [wire_top_level $net]
    if {$level == 0} {
      error "metal: [$net getName] has no wire after routing"
    }
    if {$level > $top_level} {
      error "metal: [$net getName] was routed up to level $level, above $max_layer"
    }
    puts [format "metal: %s wire %.2f -> %.2f um, up to level %d" [$net getName] \
      [expr {[dict get $lengths [$net getName]] / double($dbu)}] [expr {[[$net getWire] getLength] / double($dbu)}] $level]
  }
  puts "metal: [llength $nets] nets routed up to $max_layer, [dict size $fingerprints] other nets unchanged"
}

# Return a net's wire as a string of its encoded shapes
proc wire_fingerprint {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  return [join [list [$wire getLength] [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] :]
}

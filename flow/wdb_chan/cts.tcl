# Channel partition clock tree

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 3_place
read_flow_constraints
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers, and hold repair would then pad every SRAM input. They
# are hung on the register tree once it is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $sram_clock_pin_names {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL"} {
      error "clock tree: [$inst getName]/$pin_name has no net"
    }
    lappend sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins taken off the clock net"

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  {*}[run_hook cts_options $clock_max_skew]
set_propagated_clock [all_clocks]

# Find the leaf nets of the register tree
# A leaf net is driven by a tree buffer, drives registers and no other tree
# buffer, and reaches the clock port through buffers and inverters alone, so no
# clock gate stands in its way.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ungated_leaf {net} {
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    } elseif {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      # A net that also feeds tree buffers would delay their whole branch
      return 0
    }
  }
  if {[net_driver $net] eq "" || $registers == 0} {
    return 0
  }
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Each leaf is placed at the middle of its registers rather than at its
# driver, so that an SRAM pin joins the registers nearest to it and the leaf's
# wire does not grow by the way to it.
set leaves {}
foreach net [$block getNets] {
  if {[string match clknet* [$net getName]] && [ungated_leaf $net]} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    lappend leaves [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }
}
puts "clock tree: [llength $leaves] ungated leaf nets"
if {[llength $leaves] == 0} {
  error "clock tree: no ungated leaf net found for the SRAMs"
}

# Hang each SRAM clock pin on the nearest leaf net
# Every leaf takes at most one SRAM pin, and only a leaf of at most
# sram_leaf_registers registers, so that no leaf's slew grows by much. An SRAM
# pin on the largest leaf (37 registers) took its far registers to 61.3 ps of
# clock slew at TT, over the 60 ps limit.
set used {}
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y registers
    if {[dict exists $used [$net getName]] || $registers > $sram_leaf_registers} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock tree: too few leaf nets for the SRAM clock pins"
  }
  dict set used [$best getName] 1
  $iterm connect $best

  # Drive the leaf with the largest tree buffer
  # An SRAM clock pin (25 fF) loads a leaf as much as fifty registers do, which
  # left one leaf over the clock slew limit.
  set driver [[net_driver $best] getInst]
  if {[[$driver getMaster] getName] ne $clock_root_buffer} {
    $driver swapMaster [[ord::get_db] findMaster $clock_root_buffer]
  }
  puts [format "clock tree: %s/%s on %s, %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}

# Read the constraints again against the built tree
# Port budgets now count from the mean clock arrival at the registers, which
# is taken when the file is read, so the wires are estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
report_clock_skew

# Repair setup, then hold with a margin for flat timing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Join the new cells' supply pins
connect_supplies

# Check placement, macros, supplies and constraints
check_placement
check_macros {R0 MY}
check_supplies
estimate_parasitics -placement
check_timing_setup

# Report area and timing
report_stage_timing 4_cts
save_stage 4_cts

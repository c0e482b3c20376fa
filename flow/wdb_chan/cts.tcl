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
# The tree builder would give the SRAMs a macro tree of their own, with a lead
# on the registers that nothing sets. Each SRAM gets a buffer on the register
# tree once that is built.
set sram_clocks {}
set sram_pin_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach pin_name $sram_clock_pin_names {
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] eq "NULL"} {
      error "clock tree: [$inst getName]/$pin_name has no net"
    }
    lappend pins $iterm
    $iterm disconnect
    incr sram_pin_count
  }
  lappend sram_clocks $inst $pins
}
puts "clock tree: $sram_pin_count SRAM clock pins taken off the clock net"

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  {*}[run_hook cts_options $clock_max_skew]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Clock the SRAMs ahead of the registers that write them
# The SRAM's view asks 50 ps of hold at every corner, and on a leaf of the
# register tree, as before, an SRAM was clocked up to 60 ps after the
# registers, so its write inputs took chains of hold cells. The SRAMs get a
# branch of their own off the tree's root net instead: one buffer at the
# middle of their clock pins drives one buffer beside each SRAM, which drives
# its two clock pins. The branch has two levels where the register tree has
# more, so the SRAMs lead the registers, and the read path gains as much. The
# root net takes one more load only. Nine loads on it, one for each SRAM, put
# 27 ps on every register's latency at SS.
set root_buffer [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]
set dbu [$block getDbUnitsPerMicron]
set sum_x 0
set sum_y 0
foreach {inst pins} $sram_clocks {
  lassign [[lindex $pins 0] getAvgXY] found x y
  incr sum_x $x
  incr sum_y $y
}
set sram_count [expr {[llength $sram_clocks] / 2}]

proc clock_buffer {name x y input_net} {
  global block clock_root_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}
set branch_net [clock_buffer clkbuf_sram_root [expr {$sum_x / $sram_count}] [expr {$sum_y / $sram_count}] $root_net]
set count 0
foreach {inst pins} $sram_clocks {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set offset [expr {[$inst getOrient] eq "MY" ? round(2 * $dbu) : -round(2 * $dbu)}]
  set output [clock_buffer clkbuf_sram_$count [expr {$pin_x + $offset}] $pin_y $branch_net]
  foreach iterm $pins {
    $iterm connect $output
  }
  incr count
}
puts "clock tree: $count SRAMs on a branch of [$root_net getName]"
detailed_placement
connect_supplies

# Report each SRAM's lead on the registers
estimate_parasitics -placement
foreach corner {slow fast} {
  set mean [mean_clock_arrival clk $corner]
  foreach {inst pins} $sram_clocks {
    foreach iterm $pins {
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      puts [format "clock tree: %s %s %.1f ps, %.1f ps ahead of the registers" $corner $pin \
        [pin_arrival $pin $corner] [expr {$mean - [pin_arrival $pin $corner]}]]
    }
  }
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
size_port_buffers_for_hold $port_delay_cells $hold_margin $setup_margin
write_hold_endpoints 4_cts $hold_margin
repair_timing -hold -hold_margin $hold_margin {*}[run_hook hold_options]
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

# Top level clock tree

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/balance.tcl
load_stage 3_place
read_flow_constraints
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the partitions' clk pins off the clock net
# The tree builder would treat each pin as a sink with the view's latency
# behind it and pad the spine's whole tree up to it. The pins get a trunk of
# their own instead, and the spine's tree is built for its registers alone.
set clock_port_net [[$block findBTerm clk] getNet]
set partition_clock_pins {}
foreach {name orient} $partitions {
  set iterm [[$block findInst $name] findITerm clk]
  if {[$iterm getNet] ne $clock_port_net} {
    error "clock tree: $name/clk is not on the clk port's net"
  }
  $iterm disconnect
  lappend partition_clock_pins $name $iterm
}

# Build the spine's register trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  {*}[run_hook cts_options $clock_max_skew]
set register_roots [lmap iterm [$clock_port_net getITerms] {
  expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}
}]
puts "clock tree: register tree from [join $register_roots {, }]"

# Place one trunk buffer and its output net
proc trunk_buffer {name x y input_net} {
  global block dbu clock_trunk_buffer
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_buffer] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Build the partitions' trunk
# The clk pins face the spine at the height of the middle M6 band. The root
# sits at the spine's center at that height and drives one buffer a pin at
# the spine's edges. The far partitions' wires cross the near ones in the band.
set pin_y {}
set spine_west 0
set spine_east 1e9
foreach {name iterm} $partition_clock_pins {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "clock tree: $name/clk has no shape"
  }
  set x [expr {$x / double($dbu)}]
  lappend pin_y [expr {$y / double($dbu)}]
  if {$x < 300} {
    set spine_west [expr {max($spine_west, $x)}]
  } else {
    set spine_east [expr {min($spine_east, $x)}]
  }
}
set trunk_y [snap_down [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}] $row_height]
set trunk_x [expr {($spine_west + $spine_east) / 2.0}]
set trunk_net [trunk_buffer clock_trunk_root $trunk_x $trunk_y $clock_port_net]
set row 0
foreach {name iterm} $partition_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set driver_x [expr {$x < $trunk_x ? $spine_west + $trunk_edge_offset : $spine_east - $trunk_edge_offset}]
  set driver_y [expr {$trunk_y + (($row % 2) ? 1 : -1) * (1 + $row / 2) * $row_height}]
  set pin_net [trunk_buffer clock_trunk_$name $driver_x $driver_y $trunk_net]

  # Repeat a far pin's clock in the channel beside it
  # The far pin's 140 um wire left its clock edge slow, which made the far
  # partition's own tree about 7 ps slower at FF than its view states, so
  # flat timing saw the far partitions 10.6 ps after the spine where the
  # balance saw 3.9.
  if {[lsearch -exact $near_partitions $name] < 0} {
    set side [expr {$x < $trunk_x ? 1 : -1}]
    set pin_net [trunk_buffer clock_trunk_${name}_repeater [expr {$x + $side * $trunk_repeater_offset}] \
      [expr {$y / double($dbu)}] $pin_net]
  }
  $iterm connect $pin_net
  incr row
}
connect_supplies
detailed_placement
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Estimate the trunk's wires on M6
# The far pins' wires run in the middle M6 band, but the estimate takes the
# trunk's nets for signal nets, whose average wire has almost three times M6's
# resistance, and put 65 ps on a wire of 28. The balance below is judged with
# M6 wires, and the flow's estimates come back before repair.
set_wire_rc -signal -layer $trunk_wire_layer
estimate_parasitics -placement

report_balance

# Delay the near pins to the far ones
# The far pins' lead comes mostly from their wire, whose delay hardly changes
# between corners, while a delay buffer's does. Buffers in front of an early
# pin therefore take up its mean gap at SS and FF, one at a time, while that
# is over half a buffer's delay, which splits the rest between the corners.
proc latest_pin {corner} {
  global partitions
  set latest 0
  foreach {name orient} $partitions {
    set latest [expr {max($latest, [pin_arrival $name/clk $corner])}]
  }
  return $latest
}
set target [dict create slow [latest_pin slow] fast [latest_pin fast]]
proc pin_gap {name corner} {
  global target
  expr {[dict get $target $corner] - [pin_arrival $name/clk $corner]}
}
foreach {name orient} $partitions {
  for {set count 0} {$count < $clock_delay_limit} {incr count} {
    set gap [expr {([pin_gap $name slow] + [pin_gap $name fast]) / 2.0}]
    if {$gap < $clock_delay_step / 2.0} {
      break
    }
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $name/clk] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
  }
  puts [format "clock tree: %d delay buffers in front of %s/clk" $count $name]
}

# Delay the earlier of the two trees
# The spine's registers are balanced against the partitions' registers, at
# the pins' arrival plus the partitions' mean latency inside. The trunk's
# wires make the partitions relatively later at FF than at SS, so a delay
# buffer goes in while it makes the worst gap over both corners and all four
# partitions smaller. On the mean gap alone the far partitions were left
# 25 ps after the spine at FF, and the top then put hold cells on their link
# inputs.

# Delay the side that the mean gap names
set register_delays 0
set trunk_delays 0
set gaps [tree_gaps]
set mean 0
dict for {key gap} $gaps {
  set mean [expr {$mean + $gap / [dict size $gaps]}]
}
if {abs($mean) >= $clock_delay_step / 2.0} {
  set side [expr {$mean > 0 ? "register" : "trunk"}]
  set load_pins [expr {$side eq "register" ? $register_roots : "clock_trunk_root/A"}]
  lassign [split [lindex $load_pins 0] /] first_load first_pin

  # Choose the delay cell by the gaps that its steps would leave
  # A delay cell's delay grows from FF to SS by 1.6 times (SLVT) to 2 times
  # (RVT), and the two trees differ in that ratio. One cell of each flavor is
  # tried in place, and the flavor whose steps leave the smallest worst gap at
  # both corners is taken for all of them.
  insert_buffer -buffer_cell [lindex $tree_delay_cells 0] -load_pins [get_pins $load_pins] \
    -buffer_name ${side}_clock_delay -net_name ${side}_clock_delay
  set delay [[[[[$block findInst $first_load] findITerm $first_pin] getNet] getFirstOutput] getInst]
  set best ""
  foreach cell $tree_delay_cells {
    $delay swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set trial [tree_gaps]
    set cell_step [dict create]
    foreach corner {slow fast} {
      dict set cell_step $corner [expr {[dict get $gaps $corner,u_chan0] - [dict get $trial $corner,u_chan0]}]
    }
    for {set steps 1} {$steps < 2 * $clock_delay_limit} {incr steps} {
      set shift [dict map {corner corner_delay} $cell_step {expr {$steps * $corner_delay}}]
      set worst [worst_gap $gaps $shift]
      if {$best eq "" || $worst < $best_worst} {
        lassign [list $cell $steps $worst] best best_steps best_worst
      }
    }
  }
  $delay swapMaster [[ord::get_db] findMaster $best]
  set ${side}_delays 1
  for {set count 1} {$count < $best_steps} {incr count} {
    insert_buffer -buffer_cell $best -load_pins [get_pins $load_pins] \
      -buffer_name ${side}_clock_delay -net_name ${side}_clock_delay
    incr ${side}_delays
  }
  estimate_parasitics -placement
  puts [format "clock tree: %s delay cells, %d of them, foretold worst gap %.1f ps" $best $best_steps $best_worst]
}
puts "clock tree: $register_delays delay buffers in front of the register tree, $trunk_delays in front of the trunk"
report_balance

# Read the constraints again against the built tree
# The mean clock arrival is taken when the file is read, so the wires are
# estimated first.
set_flow_rc
estimate_parasitics -placement
read_flow_constraints
report_clock_skew

# Repair setup, then hold with a margin for flat timing
repair_timing -setup
size_port_buffers_for_hold $port_delay_cells $hold_margin $setup_margin
write_hold_endpoints 4_cts $hold_margin
repair_timing -hold -hold_margin $hold_margin {*}[run_hook hold_options]
detailed_placement
connect_supplies

# Check placement, partitions, supplies and constraints
check_placement
check_macros {R0 MY}
check_supplies
estimate_parasitics -placement
check_timing_setup

report_stage_timing 4_cts
save_stage 4_cts

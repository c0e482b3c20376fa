# Top level clock tree

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 3_place
read_flow_constraints
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Build the trees
# The partitions' clk pins are sinks whose timing views give their insertion
# delay, and the tree is balanced so that their registers see the clock at
# the same time as the top's own.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  {*}[run_hook cts_options $clock_max_skew]
set_propagated_clock [all_clocks]

# Read the constraints again against the built tree
# The mean clock arrival is taken when the file is read, so the wires are
# estimated first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
report_clock_skew

# Measure a pin's clock arrival, midway between early and late
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "clock tree: no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Compare each partition's registers with the top's
# A partition's registers see the clock at its pin's arrival plus the mean
# latency inside it, which its views record.
proc report_balance {} {
  global partitions partition_dir
  foreach corner {slow fast} {
    set input [open $partition_dir/wdb_chan_$corner.clock]
    set inside [string trim [read $input]]
    close $input
    set top_mean [mean_clock_arrival clk $corner]
    foreach {name orient} $partitions {
      set arrival [pin_arrival $name/clk $corner]
      puts [format "clock tree: %s %s pin %.1f + %.1f inside = %.1f ps, top's registers %.1f ps, gap %.1f ps" \
        $corner $name $arrival $inside [expr {$arrival + $inside}] $top_mean \
        [expr {$top_mean - $arrival - $inside}]]
    }
  }
}
report_balance

# Delay the partitions' clock to the top's registers
# The tree builder balances each partition pin against the latest register in
# its view, which leaves the partition's registers on average 30 to 80 ps
# before the top's at SS. Clock buffers in front of the pin take up the gap at
# SS, one at a time, while it is over half a buffer's delay.
set input [open $partition_dir/wdb_chan_slow.clock]
set inside [string trim [read $input]]
close $input
foreach {name orient} $partitions {
  for {set count 0} {$count < $clock_delay_limit} {incr count} {
    set gap [expr {[mean_clock_arrival clk slow] - [pin_arrival $name/clk slow] - $inside}]
    if {$gap < $clock_delay_step / 2.0} {
      break
    }
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $name/clk] \
      -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay
    estimate_parasitics -placement
  }
  puts [format "clock tree: %d delay buffers in front of %s/clk" $count $name]
}
report_balance

# Repair setup, then hold with a margin for flat timing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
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

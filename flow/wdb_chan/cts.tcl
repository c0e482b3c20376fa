# Channel partition clock tree

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 3_place
read_flow_constraints
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Build the tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable
set_propagated_clock [all_clocks]

# Read the constraints again against the built tree
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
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
set report_dir $results_dir/reports
file mkdir $report_dir
report_design_area
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} \
  > $report_dir/4_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/4_cts_hold.rpt
report_tns
report_worst_slack -max
report_worst_slack -min

save_stage 4_cts

# Channel partition global route

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 4_cts
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
set_flow_dont_use

set report_dir $results_dir/reports
file mkdir $report_dir

# Route on M2 to M6, clocks from M4
# The M6 bands are closed by the floorplan's routing obstructions.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# Route without overflow
# A route that cannot clear its overflow stops here, with its congestion
# report, rather than going on to a detailed route that cannot close.
global_route -congestion_report_file $report_dir/5_1_congestion.rpt -verbose
puts "route: global route without overflow"

# Repair timing on the routed wires
# The constraints are read again, so that the port budgets count from the mean
# clock arrival over the routed clock wires.
estimate_parasitics -global_routing
read_flow_constraints
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Buffer the held inputs that repair left without a buffer
# buffer_ports leaves out inputs held by case analysis (scan_en, scan_in).
# By now repair has buffered the long ones against the port's driver, so only
# short ones are left, and a buffer at the port drives them within the slew
# limit. Put in at placement, such a buffer drove the whole long wire.
buffer_held_inputs $port_buffer [lsort -unique [lmap chain $scan_chains {lindex $chain 0}]]
repair_timing -setup

# Give the port buffers back the delay that setup repair took
# Setup repair on the global routes made many of them fast again, some SLVT,
# and hold repair would then pad behind them.
size_port_buffers_for_hold $port_delay_cells $hold_margin $setup_margin
write_hold_endpoints 5_1_grt $hold_margin
repair_timing -hold -hold_margin $hold_margin {*}[run_hook hold_options]

# Give the slack left for power
# Cells off the critical paths become smaller or of a higher threshold
# voltage, within both margins. This is the last repair before the detailed
# route, so the route's own repair sees its result.
repair_timing -recover_power 100 -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_repair.rpt

# Check placement, supplies and constraints
check_placement
check_macros {R0 MY}
check_supplies
estimate_parasitics -global_routing
check_timing_setup

report_stage_timing 5_1_grt
save_stage 5_1_grt

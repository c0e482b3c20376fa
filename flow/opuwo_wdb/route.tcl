# Top level detailed route

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 5_1_grt

set report_dir $results_dir/reports
file mkdir $report_dir

# Route on the global route's guides
detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Repair timing on the extracted wires
# Nets that detailed routing made longer than the global route foretold are
# resized and buffered here, with the port budgets read over the routed clock.
# The setup margin covers the gap between this extraction and sign-off's,
# which was 6 ps on the partition's feedthrough inputs.
extract_routed $results_dir/5_2_route.spef {slow fast}
set ::clock_tree_built 1
read_flow_constraints
report_worst_slack -max
report_worst_slack -min
write_hold_endpoints 5_2_route $hold_margin
run_hook route_repair $platform_dir/rcx_patterns.rules $setup_margin $hold_margin $slew_margin $cap_margin
report_stage_timing 5_2_route

# Route again over the repaired cells
# Extraction drops the router's patches, which this pass puts back.
detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
connect_supplies

# Save the route, then count the violations that it left
# The database is kept even with violations, and the final stage reports the
# count.
save_stage 5_2_route
set violations [run_hook route_check $report_dir/5_2_route_check.rpt]
set output [open $results_dir/5_2_route.violations w]
puts $output $violations
close $output

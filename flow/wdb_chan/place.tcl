# Channel partition placement

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 2_pdn
read_flow_constraints
set_flow_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Spread the cells
# scan_en is left unbuffered here, because it gets a tree by location once the
# chains are stitched.
set_dont_touch scan_en
global_placement -timing_driven -virtual_cts -density $place_density

# Stitch the chains on the first placement
source [file dirname [info script]]/../../scripts/scan_stitch.tcl

# Buffer the ports
# Sign-off wants a buffer between every switching port and the logic. The
# cell is named, because the smallest buffer of the libraries is a slow hold
# cell.
buffer_ports -buffer_cell $port_buffer

# Repair slew and load with a margin
# The margin covers what routing adds to the longest nets, the scan_en tree's
# among them.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# Keep the scan_en tree as repair_design left it
# scan_en is held at 0 in the functional constraints, so timing repair took the
# tree for logic with slack to spare and removed leaf buffers, which left one
# buffer of the partition driving 71 scan enable pins at 327 ps of slew.
hold_scan_enable_tree

# Repair setup on the placed wires, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Spread the spare cells over the core
# About 1% of the cells, for metal-only fixes later.
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_spare_groups [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] \
  $spare_group_count $spare_cells $spare_tie $sram_halo

# Join the new cells' supply pins
connect_supplies

# Check placement, macros, supplies and constraints
check_placement
check_macros {R0 MY}
check_supplies
estimate_parasitics -placement
check_timing_setup

# Report area, timing and congestion
set report_dir $results_dir/reports
file mkdir $report_dir
report_design_area
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} \
  > $report_dir/3_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/3_place_hold.rpt
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
run_hook place $report_dir

save_stage 3_place

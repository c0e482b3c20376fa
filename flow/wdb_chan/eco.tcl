# Channel partition timing change on the routed layout

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 5_2_route

# Time the routed layout
extract_routed $results_dir/5_3_eco.spef {slow fast}
set ::clock_tree_built 1
read_flow_constraints
report_worst_slack -max
report_worst_slack -min

# Shorten hold pads where setup is short, lengthen them where hold is
global_route -start_incremental
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
set changed [shorten_hold_pads $port_delay_cells $setup_margin $eco_hold_margin]
foreach inst [lengthen_hold_pads $port_delay_cells $setup_margin $eco_hold_margin] {
  if {[lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells changed"

# Legalize, since a slower cell can be wider
detailed_placement
check_placement
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] ne [$inst getLocation] &&
      [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells changed or moved"

# Route the changed cells' nets again
# A changed or moved cell has its pins elsewhere, so every net on it loses its
# wires and is routed anew.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $results_dir/reports/5_3_eco_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
connect_supplies

# Save the change, then count the violations that it left
save_stage 5_3_eco
set violations [run_hook route_check $results_dir/reports/5_3_eco_check.rpt]
set output [open $results_dir/5_3_eco.violations w]
puts $output $violations
close $output

# Time the changed layout
extract_routed $results_dir/5_3_eco.spef {slow fast}
report_stage_timing 5_3_eco

# Top level global route

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 4_cts
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
set_flow_dont_use

set report_dir $results_dir/reports
file mkdir $report_dir

# Route on M2 to M7, clocks from M4
# Signals stay on M7 and below, under the M8 and M9 mesh.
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
hold_scan_enable_tree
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

# Hold the partitions' credit outputs longer
# The credit budget lets in_credit change at the partition's mean clock edge,
# while the top's hold repair times it from the partition view's
# clock-to-output arc, 46 ps later at FF. The top's three cells from the pin
# to its credit counter then kept only 16 ps of the 20 ps that flat timing
# asks of the budget, and the repair saw 44 ps. Each such pin gets one delay
# cell in front of its loads at the top, where setup has 250 ps to spare.
set block [ord::get_db_block]
set padded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" ||
        ![llength [lmap pattern $padded_partition_outputs {expr {[string match $pattern $pin_name] ? 1 : [continue]}}]]} {
      continue
    }
    set loads [lmap load [[$iterm getNet] getITerms] {
      expr {[$load isInputSignal] ? "[[$load getInst] getName]/[[$load getMTerm] getName]" : [continue]}
    }]
    insert_buffer -buffer_cell $partition_output_delay_cell -load_pins [get_pins $loads] \
      -buffer_name hold -net_name hold_net
    incr padded
  }
}
puts "ports: $padded partition outputs held one $partition_output_delay_cell longer"

# Delay the scan inputs of the partitions
# A partition's scan_in budget has a minimum of 0 from its mean clock arrival,
# and the kept buffers from the top's scan_in ports brought the near
# partitions' chain starts within 19.7 ps of it at FF in the shift mode, under
# the 20 ps that flat timing asks. One more buffer goes in front of each such
# pin, where the 10 ns shift period leaves setup to spare. It is a plain
# buffer, because an HB2xp67 there drove the pins at 0.39 ns of slew against
# the partition view's 0.27 ns.
set delayed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
        ![llength [lmap pattern $delayed_partition_inputs {expr {[string match $pattern $pin_name] ? 1 : [continue]}}]]} {
      continue
    }
    set net [$iterm getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $partition_input_delay_cell -load_pins [get_pins "[$inst getName]/$pin_name"] \
      -buffer_name scan_delay -net_name scan_delay_net
    $net setDoNotTouch $kept
    incr delayed
  }
}
foreach inst [$block getInsts] {
  if {[string match scan_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
puts "ports: $delayed partition inputs delayed by one $partition_input_delay_cell"

# Drive each partition's scan_en pin with a buffer of its own
# The pin carries the partition's scan_en wire to its tree (about 29 fF), and
# as one load of a leaf of the top's scan enable tree it reached 0.219 ns of
# slew at SS against the view's 0.200 ns. The tree is held as built, since
# scan_en is a constant in both modes' constraints and repair leaves it alone.
set driven 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set iterm [$inst findITerm scan_en]
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $partition_scan_enable_cell -load_pins [get_pins "[$inst getName]/scan_en"] \
    -buffer_name scan_enable_drive -net_name scan_enable_drive_net
  $net setDoNotTouch $kept
  incr driven
}
foreach inst [$block getInsts] {
  if {[string match scan_enable_drive* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
puts "ports: $driven partition scan_en pins driven by a $partition_scan_enable_cell each"
write_hold_endpoints 5_1_grt $hold_margin
repair_timing -hold -hold_margin $hold_margin {*}[run_hook hold_options]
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

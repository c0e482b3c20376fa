# Top level settings

set design opuwo_wdb
set partition_master wdb_chan

# Partition views
set partition_dir $::env(FLOW_PARTITION)
set block_libs [dict create slow $partition_dir/wdb_chan_slow.lib fast $partition_dir/wdb_chan_fast.lib]

# Die and strips
set site_width 0.054
set row_height 0.27
set core_margin_x 1.296
set core_margin_y 1.08
set south_strip 4.032
set north_strip 8.0
set placement_grid 0.432

# Partitions west to east, with the channel and spine widths they leave
set partitions {u_chan0 R0 u_chan1 R0 u_chan2 MY u_chan3 MY}
set near_partitions {u_chan1 u_chan2}
set channel_width 10.8
set channel_limit 12.0
set spine_width 75.0
set partition_halo 1.08

# North-edge pin band over the spine
set pin_band_margin 1.5
set pin_band_depth 6.0
set scan_pin_step 2

# Power grid
set rail_width 0.018
set m5_strap_width 0.216
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_spacing 0.32
set m7_strap_pitch 10.8
set m8_strap_width 1.6
set m8_strap_spacing 1.6
set m8_strap_pitch 12.0
set m9_strap_width 1.6
set m9_strap_spacing 1.6
set m9_strap_pitch 24.0
set strip_m6_width 0.288
set strip_m6_spacing 0.32
set strip_m6_offset 0.35
set stack_edge_keepout 1.5

# Routing and taps
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set tap_distance 25
set route_adjustment 0.25
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Scan chains of the top's own flops: six on clk, two on apb_pclk
set scan_chains {}
for {set k 32} {$k < 40} {incr k} {
  set clock [expr {$k < 38 ? "clk" : "apb_pclk"}]
  lappend scan_chains [list $clock "scan_in\[$k\]" "scan_out\[$k\]"]
}

# Delay line in front of each scan input, for shift-mode hold at the first flop
set scan_delay_cell HB4xp67_ASAP7_75t_R
set scan_delay_count 2

# Buffers on the wire from each scan input port to its delay line
# One stands at the port and one more every 60 um of the way.
set scan_port_buffer BUFx2_ASAP7_75t_R
set scan_repeater_spacing 60

# Placement
set port_buffer BUFx2_ASAP7_75t_R
set port_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_R \
  HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set tie_fanout 20
set slew_margin 10
set cap_margin 10
# A second top for the port budgets' spread between layouts is placed at
# another density (FLOW_PLACE_DENSITY), in a build folder of its own.
set place_density [expr {[info exists ::env(FLOW_PLACE_DENSITY)] ? $::env(FLOW_PLACE_DENSITY) : 0.6}]

# Spare cells
set spare_cells {nand_0 NAND2x1_ASAP7_75t_R nand_1 NAND2x1_ASAP7_75t_R nor_0 NOR2x1_ASAP7_75t_R \
  nor_1 NOR2x1_ASAP7_75t_R inv_0 INVx2_ASAP7_75t_R inv_1 INVx2_ASAP7_75t_R buf BUFx4f_ASAP7_75t_R \
  mux AO22x1_ASAP7_75t_R flop DFFHQNx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_group_count 30

# Clock tree and hold
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_trunk_buffer BUFx12f_ASAP7_75t_R
set trunk_edge_offset 2.0
set trunk_repeater_offset 2.0
set trunk_wire_layer M6
set clock_max_skew 30
set clock_delay_cell BUFx4f_ASAP7_75t_R
set tree_delay_cells {BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_delay_step 20
set clock_delay_limit 8
set balance_rounds 6
set register_delay_flavors {BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_SL}
set hold_margin 10
set padded_partition_outputs {in_credit*}
set partition_output_delay_cell HB2xp67_ASAP7_75t_R
set delayed_partition_inputs {scan_in*}
set partition_input_delay_cell BUFx2_ASAP7_75t_R
set partition_scan_enable_cell BUFx4f_ASAP7_75t_R
set slvt_swap_slack 30
set setup_margin 10

# Hold the paths into the partitions to their budgets
# A partition's timing view leaves the partition's own slack behind each input
# pin (87 ps on rst_n), so the top's repair let the far partitions' rst_n
# arrive 8.5 ps inside the 20 ps that flat timing keeps from the budget. Each
# read of the constraints adds a path delay on those pins of the budget less
# that margin and the spread between the launching register's clock and the
# partition's mean arrival, counted from the launching register's clock pin.
# The path delay still subtracts the view's setup arc at the pin, so that arc,
# read at the slow corner, is added back. The hand-off views and reports keep
# the constraints alone.
set budgeted_partition_inputs {rst_n 450 cfg_* 620}
set budget_guard 30
if {[info procs read_level_constraints] eq "" && ![info exists ::env(HANDOFF_DESIGN)]} {
  rename read_flow_constraints read_level_constraints
  proc read_flow_constraints {{sdc ""}} {
    read_level_constraints $sdc
    set pins [dict create]
    dict for {pattern budget} $::budgeted_partition_inputs {
      foreach pin [get_pins [lmap instance [dict keys $::partitions] {string cat $instance / $pattern}]] {
        dict set pins [get_full_name $pin] $budget
      }
    }
    set_max_delay 0 -ignore_clock_latency -to [get_pins [dict keys $pins]]
    dict for {name budget} $pins {
      with_output_to_variable text {report_checks -path_delay max -to [get_pins $name] -corner slow -format json}
      if {![regexp {"margin": ([-+0-9.e]+)} $text -> margin]} {
        error "constraints: no setup arc of the view at $name"
      }
      set view_setup [expr {$margin * 1e12}]
      set_max_delay [expr {$budget - $::budget_guard + $view_setup}] -ignore_clock_latency -to [get_pins $name]
    }
    puts "constraints: [dict size $pins] partition input pins held to their budgets"
  }
}

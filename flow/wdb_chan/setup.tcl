# Channel partition settings

set design wdb_chan

# Floorplan
# The outline is fixed at RTL freeze (126.792 x 105.840 um), so that a change
# of synthesis or repair no longer moves it. A site count of 4 modulo 8 makes
# the die width an odd number of half M5 pitches, so that mirrored copies keep
# their north and south pins on the top's tracks.
set core_sites 2308
set site_width 0.054
set row_height 0.27
set core_rows 384
set core_margin 1.08
set placement_grid 0.432

# Reserved M6 bands for the top's wires
set band_count 3
set band_grid 0.192

# SRAM columns and rows
set sram_halo 1.08
set outer_strip 6.0
set pin_channel 7.56
set launch_band 30.0
set sram_row_grid 2.16

# Pins
set pin_corner_keepout 2.0
set cs_pin_center 0.65
set cs_pin_step 4

# Power grid
set rail_width 0.018
set m5_strap_width 0.216
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_clearance 1.0
set sram_strap_width 0.792
set sram_strap_spacing 0.1
set sram_strap_pitch 1.784
set sram_strap_offset 0.6
set sram_strap_count 4
set edge_strap_inset 1.2
set sram_side_strap_gap 0.1

# Routing and taps
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set tap_distance 25
set route_adjustment 0.25
set filler_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}

# Scan chains: clock port, scan input and output ports
set scan_chains {}
for {set k 0} {$k < 8} {incr k} {
  lappend scan_chains [list clk "scan_in\[$k\]" "scan_out\[$k\]"]
}

# Fanout of the scan_en tree's branches
# A branch buffer drove twelve children spread over half the partition, and
# the routed net reached 0.34 to 0.43 ns of slew at SS against 0.32 ns, even
# from a BUFx12f. Six children each keep the branch nets within about a
# quarter of the partition.
set scan_branch_fanout 6

# Delay line in front of each scan input, for shift-mode hold at the first flop
set scan_delay_cell HB4xp67_ASAP7_75t_R
set scan_delay_count 2

# Buffers on the wire from each scan input port to its delay line
# One stands at the port and one more every 60 um of the way.
set scan_port_buffer BUFx4f_ASAP7_75t_R
set scan_repeater_spacing 60

# Placement
set port_buffer BUFx2_ASAP7_75t_R
set port_delay_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_R \
  HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set slew_margin 10
set cap_margin 10
set place_density 0.62

# Spare cells
set spare_cells {nand_0 NAND2x1_ASAP7_75t_R nand_1 NAND2x1_ASAP7_75t_R nor_0 NOR2x1_ASAP7_75t_R \
  nor_1 NOR2x1_ASAP7_75t_R inv_0 INVx2_ASAP7_75t_R inv_1 INVx2_ASAP7_75t_R buf BUFx4f_ASAP7_75t_R \
  mux AO22x1_ASAP7_75t_R flop DFFHQNx1_ASAP7_75t_R}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_group_count 33

# Clock tree and hold
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set sram_clock_pin_names {wclk rclk}
set hold_margin 10
set setup_margin 10

# Hold kept by the timing change on the routed layout
# Its extraction is the flow's last and the nearest to sign-off's, which read
# up to 6 ps apart, so it keeps 6 ps rather than the 10 ps that the earlier
# stages keep ahead of routing.
set eco_hold_margin 6

# Die and band heights follow from the rows
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Each band is the middle third of one third of the height.
set m6_bands {}
for {set k 0} {$k < $band_count} {incr k} {
  set third [expr {$die_height / $band_count}]
  set low [format %.3f [expr {round(($k * $third + $third / 3.0) / $band_grid) * $band_grid}]]
  set high [format %.3f [expr {round(($k * $third + 2.0 * $third / 3.0) / $band_grid) * $band_grid}]]
  lappend m6_bands [list $low $high]
}

# M6 strap pairs fill the spaces between the bands
set m6_strap_starts {}
set m6_strap_intervals {}
set pair_height [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set space_low $core_margin
foreach band [concat $m6_bands [list [list [expr {$die_height - $core_margin}] $die_height]]] {
  lassign $band band_low band_high
  set start [expr {$space_low + $m6_strap_clearance}]
  set starts {}
  while {$start + $pair_height <= $band_low - $m6_strap_clearance} {
    lappend starts $start
    set start [expr {$start + $m6_strap_pitch}]
  }

  # Close the gap below each band
  # The SRAMs span the bands, and their current reaches M6 over the M5 straps,
  # so one more pair sits right below the band where the pitch leaves a gap.
  set last_pair [expr {round(($band_low - $m6_strap_clearance - $pair_height) / $band_grid) * $band_grid}]
  if {$band_high < $die_height && [llength $starts] > 0 && $last_pair - [lindex $starts end] >= 2.0} {
    lappend starts $last_pair
  }
  foreach start $starts {
    lappend m6_strap_starts [format %.3f $start]
    lappend m6_strap_intervals [list [format %.3f $start] [format %.3f [expr {$start + $pair_height}]]]
  }
  set space_low $band_high
}

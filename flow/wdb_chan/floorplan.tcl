# Channel partition floorplan

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

# Read the netlist
read_platform_lefs
read_platform_libs
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_flow_constraints
set_flow_rc
set_flow_dont_use

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Sum the cell area as it will be once every flop is a scan flop
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# Report the starting utilization of the fixed outline
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Order the SRAMs: data SRAM j by its bank number, the byte-enable SRAM last
set data_srams {}
set enable_sram {}
foreach inst $srams {
  set name [$inst getName]
  if {[string match -nocase *enable* $name]} {
    set enable_sram $inst
  } else {
    regexp {(\d+)} $name -> bank
    lappend data_srams [list $bank $inst]
  }
}
if {[llength $data_srams] != 8 || $enable_sram eq ""} {
  error "floorplan: expected eight data SRAMs and one byte-enable SRAM, found [llength $srams]"
}
set data_srams [lmap pair [lsort -integer -index 0 $data_srams] {lindex $pair 1}]

# Columns from the outer edge: A and B share a pin channel, C and D the next,
# and E faces the core logic. MY turns the pins east.
set sram_width [expr {[[$enable_sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$enable_sram getMaster] getHeight] / double($dbu)}]
set column_a [snap_up [expr {$core_margin + $outer_strip}] $placement_grid]
set column_b [snap_up [expr {$column_a + $sram_width + $pin_channel}] $placement_grid]
set column_c [snap_up [expr {$column_b + $sram_width + 2 * $sram_halo}] $placement_grid]
set column_d [snap_up [expr {$column_c + $sram_width + $pin_channel}] $placement_grid]
set column_e [snap_up [expr {$column_d + $sram_width + 2 * $sram_halo}] $placement_grid]
set columns [list $column_a MY $column_b R0 $column_c MY $column_d R0 $column_e MY]

# Rows above the launch band; bank j sits below bank j+4 in one column
set row_low [snap_up [expr {$core_margin + $launch_band}] $sram_row_grid]
set row_high [snap_up [expr {$row_low + $sram_height + 2 * $sram_halo}] $sram_row_grid]
if {$row_high + $sram_height + $core_margin > $die_height} {
  error "floorplan: the SRAM rows do not fit the height"
}

# Shift mirrored SRAMs by 16 nm so their pins, now on the east edge, sit
# under an M5 track as the west pins of unmirrored ones do.
proc place_sram {inst x y orient} {
  if {$orient eq "MY"} {
    set x [expr {$x + 0.016}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
for {set j 0} {$j < 4} {incr j} {
  set x [lindex $columns [expr {2 * $j}]]
  set orient [lindex $columns [expr {2 * $j + 1}]]
  place_sram [lindex $data_srams $j] $x $row_low $orient
  place_sram [lindex $data_srams [expr {$j + 4}]] $x $row_high $orient
}
place_sram $enable_sram $column_e $row_low MY
set sram_east [expr {$column_e + $sram_width + $sram_halo}]
puts [format "floorplan: SRAM columns at %.3f %.3f %.3f %.3f %.3f, rows at %.3f %.3f, logic from x %.3f" \
  $column_a $column_b $column_c $column_d $column_e $row_low $row_high $sram_east]

# Cut rows around the SRAMs and insert taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# Check the SRAMs
check_macros {R0 MY}

# Keep the pin channels for hold buffers
# Soft blockages keep global placement out, while repair may still put buffers there.
set sram_top [expr {$row_high + $sram_height}]
foreach left [list $column_a $column_c] right [list $column_b $column_d] {
  create_blockage -soft -region [list [expr {$left + $sram_width}] $row_low $right $sram_top]
}

# Keep cells out of the rows on a halo's edge
# The SRAM grid keeps the core's M5 straps out of the halos, so a rail that
# lies exactly on a halo's lower or upper edge gets no via up along the SRAM,
# and a cell in the row beside it draws its current along the thin rail from
# beyond the SRAM's ends (0.53% of drop on VSS at a leaf clock buffer).
foreach inst $srams {
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($dbu) - $sram_halo}]
  set east [expr {[$box xMax] / double($dbu) + $sram_halo}]
  set low [expr {[$box yMin] / double($dbu) - $sram_halo}]
  set high [expr {[$box yMax] / double($dbu) + $sram_halo}]
  foreach edge [list $low $high] side {-1 1} {
    set rows [expr {($edge - $core_margin) / $row_height}]
    if {abs($rows - round($rows)) > 1e-6} {
      continue
    }
    set outer [expr {$edge + $side * $row_height}]
    set bottom [expr {min($edge, $outer)}]
    set top [expr {max($edge, $outer)}]
    create_blockage -region [list $west $bottom $east $top]

    # Take out the taps there too: the taps on both sides stay within the
    # tap distance of every cell in that row.
    set removed 0
    foreach tap [$block getInsts] {
      if {[[$tap getMaster] getType] ne "CORE_WELLTAP"} {
        continue
      }
      set tap_box [$tap getBBox]
      if {[$tap_box xMax] > $west * $dbu && [$tap_box xMin] < $east * $dbu
          && [$tap_box yMax] > $bottom * $dbu + 1 && [$tap_box yMin] < $top * $dbu - 1} {
        odb::dbInst_destroy $tap
        incr removed
      }
    }
    puts [format "floorplan: no cells beside the halo of %s at y %.3f, %d taps taken out" \
      [$inst getName] $edge $removed]
  }
}

# Reserve the M6 bands
foreach band $m6_bands {
  lassign $band low high
  create_obstruction -layer M6 -region [list 0 $low $die_width $high]
}

# Pin placement procedures
proc track_positions {layer axis low high} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set coords [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set positions {}
  foreach coord $coords {
    set position [expr {$coord / double($dbu)}]
    if {$position >= $low && $position <= $high} {
      lappend positions $position
    }
  }
  return $positions
}

proc inside_any {position intervals margin} {
  foreach interval $intervals {
    lassign $interval low high
    if {$position >= $low - $margin && $position <= $high + $margin} {
      return 1
    }
  }
  return 0
}

proc bus_bits {bus} {
  global block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(\w+)\[\d+\]$} [$bterm getName] -> base] && $base eq $bus} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc spread {positions count} {
  set step [expr {max(1, [llength $positions] / $count)}]
  set first [expr {([llength $positions] - $step * ($count - 1)) / 2}]
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [lindex $positions [expr {$first + $i * $step}]]
  }
  return $picked
}

proc place_edge_pin {name layer edge position} {
  global die_width die_height
  switch $edge {
    east  { set location [list $die_width $position] }
    west  { set location [list 0 $position] }
    north { set location [list $position $die_height] }
    south { set location [list $position 0] }
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

suppress_message PPL 70

# Keep pins off the band edges and off the M6 straps at the edge
set edge_low $pin_corner_keepout
set edge_high [expr {$die_height - $pin_corner_keepout}]
set strap_keepout [expr {$m6_strap_spacing + 0.064}]

# Inner edge: own beat on M4 outside the bands
set in_pins [concat in_valid [bus_bits in_addr] [bus_bits in_be] [bus_bits in_data]]
set free_m4 {}
foreach y [track_positions M4 y $edge_low $edge_high] {
  if {![inside_any $y $m6_bands 0.2]} {
    lappend free_m4 $y
  }
}
if {[llength $free_m4] < 2 * [llength $in_pins]} {
  error "floorplan: [llength $free_m4] M4 tracks for [llength $in_pins] beat pins"
}
set in_heights [spread $free_m4 [llength $in_pins]]

# Inner edge: feedthrough inputs on the nearest free M6 track, outer edge:
# feedthrough outputs at exactly the beat's heights
set free_m6 {}
foreach y [track_positions M6 y $edge_low $edge_high] {
  if {![inside_any $y $m6_bands 0.2] && ![inside_any $y $m6_strap_intervals $strap_keepout]} {
    lappend free_m6 $y
  }
}
set used_m6 [dict create]
foreach name $in_pins y $in_heights {
  place_edge_pin $name M4 east $y
  set best {}
  foreach candidate $free_m6 {
    if {[dict exists $used_m6 $candidate]} {
      continue
    }
    if {$best eq "" || abs($candidate - $y) < abs($best - $y)} {
      set best $candidate
    }
  }
  dict set used_m6 $best 1
  place_edge_pin "ft_$name" M6 east $best
  regsub {^in_} $name {ft_out_} out_name
  place_edge_pin $out_name M4 west $y
}

# Inner edge: signals that the far partition receives through the bands
set band_groups [list \
  [concat evt_write evt_merge evt_offer evt_burst evt_replay evt_alert evt_launch_error [bus_bits in_credit]] \
  [concat clk rst_n scan_en [bus_bits scan_in] [bus_bits scan_out]] \
  [concat cfg_run cfg_enable [bus_bits cfg_window] [bus_bits cfg_threshold] [bus_bits cfg_timeout]]]
foreach band $m6_bands group $band_groups {
  lassign $band low high
  set tracks [track_positions M4 y [expr {$low + 0.5}] [expr {$high - 0.5}]]
  set step [expr {min(4, [llength $tracks] / [llength $group])}]
  set first [expr {([llength $tracks] - $step * ([llength $group] - 1)) / 2}]
  set i 0
  foreach name $group {
    place_edge_pin $name M4 east [lindex $tracks [expr {$first + $i * $step}]]
    incr i
  }
}

# North edge: command-scheduler link on M5
set cs_pins [concat cs_offer_valid [bus_bits cs_offer] cs_offer_ready cs_launch_valid \
  [bus_bits cs_launch_line] cs_launch_burst]
set cs_span [expr {[llength $cs_pins] * $cs_pin_step * 0.048}]
set cs_start [expr {$cs_pin_center * $die_width - $cs_span / 2}]
set cs_tracks [track_positions M5 x $cs_start [expr {$cs_start + $cs_span}]]
set i 0
foreach name $cs_pins {
  place_edge_pin $name M5 north [lindex $cs_tracks [expr {$i * $cs_pin_step}]]
  incr i
}

# South edge: PHY bus on M5, each bus spread in index order from the outer edge
set phy_keys {}
foreach name [bus_bits phy_wrdata] {
  regexp {\[(\d+)\]} $name -> index
  lappend phy_keys [list $name [expr {($index + 0.5) / 336.0}]]
}
foreach name [bus_bits phy_wrdata_mask] {
  regexp {\[(\d+)\]} $name -> index
  lappend phy_keys [list $name [expr {($index + 0.5) / 32.0}]]
}
lappend phy_keys [list phy_wrdata_en 0.5] [list phy_alert 0.5001]
set phy_pins [lmap pair [lsort -real -index 1 $phy_keys] {lindex $pair 0}]
set south_tracks [track_positions M5 x $pin_corner_keepout [expr {$die_width - $pin_corner_keepout}]]
foreach name $phy_pins x [spread $south_tracks [llength $phy_pins]] {
  place_edge_pin $name M5 south $x
}

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: [llength $unplaced] ports without a pin, first [lindex $unplaced 0]"
}
puts "floorplan: [llength [$block getBTerms]] pins placed"

# Swap the flops for scan flops
source [file dirname [info script]]/../../scripts/scan_swap.tcl

report_design_area
save_stage 1_floorplan

# Top level floorplan

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

# Read the netlist with the partition's abstract
read_platform_lefs
read_lef $partition_dir/wdb_chan.lef
read_platform_libs
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_flow_constraints
set_flow_rc
set_flow_dont_use

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $partition_master]
set partition_width [expr {[$master getWidth] / double($dbu)}]
set partition_height [expr {[$master getHeight] / double($dbu)}]

# Partition positions, west to east
# The partition width is a quarter M5 pitch off the 0.432 um grid, so each
# channel and the spine come out a quarter pitch over their nominal widths and
# every copy, mirrored or not, starts on the grid with its pins on the tracks.
set partition_x [list $core_margin_x]
set gaps [list $channel_width $spine_width $channel_width]
foreach gap $gaps {
  set previous [lindex $partition_x end]
  lappend partition_x [snap_up [expr {$previous + $partition_width + $gap}] $placement_grid]
}
set channel [expr {[lindex $partition_x 1] - [lindex $partition_x 0] - $partition_width}]
set spine_west [expr {[lindex $partition_x 1] + $partition_width}]
set spine_east [lindex $partition_x 2]
if {$channel > $channel_limit} {
  error "floorplan: channel of $channel um is over $channel_limit"
}
set die_width [expr {[lindex $partition_x 3] + $partition_width + $core_margin_x}]
set core_rows [expr {int(ceil(($south_strip + $partition_height + $north_strip - 2 * $core_margin_y) / $row_height))}]
set die_height [expr {$core_rows * $row_height + 2 * $core_margin_y}]
puts [format "floorplan: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um, spine %.3f to %.3f um" \
  $die_width $die_height $partition_width $partition_height $channel $spine_west $spine_east]

# Make the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Place the four copies of the partition
foreach {name orient} $partitions x $partition_x {
  place_macro -macro_name $name -location [list $x $south_strip] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Check the partitions
check_macros {R0 MY}

# Cut rows around the partitions and insert taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $partition_halo \
  -halo_width_y $partition_halo

# Pin placement procedures
suppress_message PPL 70

proc track_positions {layer low high} {
  global block tech dbu
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set positions {}
  foreach coord [$grid getGridX] {
    set position [expr {$coord / double($dbu)}]
    if {$position >= $low && $position <= $high} {
      lappend positions $position
    }
  }
  return $positions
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

proc place_edge_pin {name layer edge position} {
  global die_height
  set y [expr {$edge eq "north" ? $die_height : 0}]
  place_pin -pin_name $name -layer $layer -location [list $position $y] -force_to_die_boundary
}

# North pin band over the spine: network, APB, clocks and resets
# M5 takes every second track and M7 every track.
set network_pins {}
foreach port {0 1} {
  lappend network_pins [concat nw${port}_valid nw${port}_ready [bus_bits nw${port}_addr] \
    [bus_bits nw${port}_be] [bus_bits nw${port}_data]]
}
set band_pins [concat [lindex $network_pins 0] clk rst_n apb_pclk apb_presetn \
  apb_psel apb_penable apb_pwrite [bus_bits apb_paddr] [bus_bits apb_pwdata] \
  [bus_bits apb_prdata] apb_pready apb_pslverr [lindex $network_pins 1]]
set band_west [expr {$spine_west + $pin_band_margin}]
set band_east [expr {$spine_east - $pin_band_margin}]
set slots {}
set index 0
foreach x [track_positions M5 $band_west $band_east] {
  if {$index % 2 == 0} {
    lappend slots [list $x M5]
  }
  incr index
}
foreach x [track_positions M7 $band_west $band_east] {
  lappend slots [list $x M7]
}
set slots [lsort -real -index 0 $slots]
if {[llength $slots] < [llength $band_pins]} {
  error "floorplan: [llength $slots] places in the pin band for [llength $band_pins] pins"
}
set step [expr {double([llength $slots]) / [llength $band_pins]}]
set i 0
foreach name $band_pins {
  lassign [lindex $slots [expr {int($i * $step)}]] x layer
  place_edge_pin $name $layer north $x
  incr i
}
puts [format "floorplan: %d pins in the band from %.2f to %.2f um, %d places" \
  [llength $band_pins] $band_west $band_east [llength $slots]]

# Scan ports beside the band, inputs west and outputs east
set west_tracks [lreverse [track_positions M5 [expr {$band_west - 40}] [expr {$band_west - 0.5}]]]
set east_tracks [track_positions M5 [expr {$band_east + 0.5}] [expr {$band_east + 40}]]
set i 0
foreach name [lreverse [bus_bits scan_in]] {
  place_edge_pin $name M5 north [lindex $west_tracks [expr {$i * $scan_pin_step}]]
  incr i
}
set i 0
foreach name [concat scan_en [bus_bits scan_out]] {
  place_edge_pin $name M5 north [lindex $east_tracks [expr {$i * $scan_pin_step}]]
  incr i
}

# Link and PHY ports straight above and below the partition pin they reach
set aligned 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(cs|phy)\d_} $name -> kind]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "floorplan: $name does not reach a partition pin"
  }
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_edge_pin $name M5 [expr {$kind eq "cs" ? "north" : "south"}] $x
  incr aligned
}
puts "floorplan: $aligned link and PHY pins above and below their partitions"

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

# Swap the top's own flops for scan flops
source [file dirname [info script]]/../../scripts/scan_swap.tcl

report_design_area
save_stage 1_floorplan

# Channel partition CRC start value change

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

# Load the released partition
read_platform_libs {slow fast}
read_db $::env(ECO_START)
set_flow_rc
set block [ord::get_db_block]
set report_dir $results_dir/reports
file mkdir $report_dir
puts "eco: start from $::env(ECO_START)"

# Time the released layout
# The released parasitics give the slack of the CRC's own paths before the
# change, for the record.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
set ::clock_tree_built 1
read_flow_constraints

# Find the CRC registers whose next state the change inverts
# The start value adds a constant to every CRC, so each register of a set bit
# of that constant takes the inverse of its old input.
set flip_mask [expr {"0x$::env(ECO_CRC_FLIP)"}]
set registers {}
foreach cell [get_cells -hierarchical *check_crc_q*] {
  if {![regexp {check_crc_q\[([0-7])\]} [get_full_name $cell] -> bit]} {
    error "eco: CRC register [get_full_name $cell] has no bit index"
  }
  if {($flip_mask >> $bit) & 1} {
    lappend registers [list $bit $cell]
  }
}
set registers [lsort -integer -index 0 $registers]
set expected 0
for {set bit 0} {$bit < 8} {incr bit} {
  incr expected [expr {($flip_mask >> $bit) & 1}]
}
if {[llength $registers] != $expected} {
  error "eco: found [llength $registers] CRC registers for mask $::env(ECO_CRC_FLIP), expected $expected"
}
puts "eco: [llength $registers] CRC registers take an inverter (mask 0x$::env(ECO_CRC_FLIP))"

# Report the CRC paths before the change
proc report_crc_paths {label registers} {
  set output [open $::report_dir/eco_crc_paths_$label.tsv w]
  puts $output "bit\tregister\tsetup_slow_ps\thold_fast_ps"
  foreach entry $registers {
    lassign $entry bit cell
    set pin [get_pins -of_objects $cell -filter "name == D"]
    set setup [get_property [find_timing_paths -to $pin -path_delay max -corner slow] slack]
    set hold [get_property [find_timing_paths -to $pin -path_delay min -corner fast] slack]
    puts $output [format "%d\t%s\t%.1f\t%.1f" $bit [get_full_name $cell] $setup $hold]
    puts [format "eco: %s bit %d setup %.1f ps hold %.1f ps" $label $bit $setup $hold]
  }
  close $output
}
report_crc_paths before $registers

# Start incremental global routing, so that the router follows the edits
global_route -start_incremental

# Insert an inverter in front of each register's data pin
# The inverter drives the register from a new net, and the old net now ends at
# the inverter. Each inverter starts on its register's place and is then
# moved to the nearest free sites.
set inverter_cell INVx1_ASAP7_75t_R
set master [[ord::get_db] findMaster $inverter_cell]
set changed_nets {}
set new_insts {}
foreach entry $registers {
  lassign $entry bit cell
  set register [sta::sta_to_db_inst $cell]
  set data_pin [$register findITerm D]
  set old_net [$data_pin getNet]
  set new_net [odb::dbNet_create $block eco_crc_start_$bit]
  set inverter [odb::dbInst_create $block $master eco_crc_start_inverter_$bit]
  $data_pin disconnect
  $data_pin connect $new_net
  [$inverter findITerm A] connect $old_net
  [$inverter findITerm Y] connect $new_net
  set box [$register getBBox]
  $inverter setOrient [$register getOrient]
  $inverter setLocation [$box xMin] [$box yMin]
  $inverter setPlacementStatus PLACED
  lappend changed_nets $old_net $new_net
  lappend new_insts $inverter
  puts "eco: [$inverter getName] between [$old_net getName] and [get_full_name $cell]/D"
}
connect_supplies

# Open the fill around each register
# The fill cells near the registers are taken out, so that the placer finds
# free sites there, and all that the inverters do not cover are put back
# unchanged afterwards. The window spans two rows above and below.
set dbu [$block getDbUnitsPerMicron]
set window_x [expr {round(3.0 * $dbu)}]
set window_y [expr {round(2 * $row_height * $dbu)}]
set windows {}
foreach entry $registers {
  set box [[sta::sta_to_db_inst [lindex $entry 1]] getBBox]
  lappend windows [list [expr {[$box xMin] - $window_x}] [expr {[$box yMin] - $window_y}] \
    [expr {[$box xMax] + $window_x}] [expr {[$box yMax] + $window_y}]]
}
proc overlaps {box rect} {
  lassign $rect x1 y1 x2 y2
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}
set opened {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  foreach window $windows {
    if {[overlaps [$inst getBBox] $window]} {
      lappend opened [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "eco: [llength $opened] fill cells taken out around the registers"

# Legalize the new cells alone
# Every other cell is locked while the placer runs and gets its old status
# back afterwards.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $new_insts] inverters legalized, [llength $held] cells held in place"
foreach inverter $new_insts {
  lassign [$inverter getLocation] x y
  puts [format "eco: %s at %.3f %.3f um" [$inverter getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Put back the fill that the inverters leave free
set covered {}
set restored 0
foreach cell $opened {
  lassign $cell name master_name location orient
  lassign $location x y
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set height [[[ord::get_db] findMaster $master_name] getHeight]
  set rect [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  set free 1
  foreach inverter $new_insts {
    if {[overlaps [$inverter getBBox] $rect]} {
      set free 0
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  } else {
    lappend covered $name
  }
}
puts "eco: [llength $covered] fill cells under the inverters removed: [join $covered]"
puts "eco: $restored fill cells put back"

# Fill the sites beside the inverters
# The removed fill cells' sites that an inverter leaves free get one-site
# fill cells of the same flavor, named by row and site as the flow names them.
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set added 0
foreach cell $opened {
  lassign $cell name master_name location orient
  if {[lsearch -exact $covered $name] < 0} {
    continue
  }
  lassign $location x y
  set master [[ord::get_db] findMaster $master_name]
  set flavor [regsub {^FILLER(xp5)?_} $master_name {}]
  set single [[ord::get_db] findMaster FILLERxp5_$flavor]
  for {set site_x $x} {$site_x < $x + [$master getWidth]} {incr site_x $site_dbu} {
    set rect [list $site_x $y [expr {$site_x + $site_dbu}] [expr {$y + $row_dbu}]]
    set free 1
    foreach inverter $new_insts {
      if {[overlaps [$inverter getBBox] $rect]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set row [expr {($y - [$core yMin]) / $row_dbu}]
    set site [expr {($site_x - [$core xMin]) / $site_dbu}]
    set inst [odb::dbInst_create $block $single FILLER_${row}_$site]
    $inst setOrient $orient
    $inst setLocation $site_x $y
    $inst setPlacementStatus PLACED
    incr added
  }
}
puts "eco: $added one-site fill cells beside the inverters"
connect_supplies
check_placement

# Route the changed nets again
# The old nets lose their wires to the register pins, and the new nets have
# none, so both get new guides and wires. The other nets keep theirs.
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $report_dir/eco_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Save before extraction, which drops the router's patches
save_stage 6_final
set violations [run_hook route_check $report_dir/eco_route_check.rpt]
if {![string is integer -strict $violations] || $violations > 0} {
  error "eco: $violations router violations after the change"
}

# Time the changed layout
# The inverters add delay on paths with over 100 ps to spare and only help
# hold, so the change needs no repair unless a changed path or a rerouted
# neighbour falls under the flow's margins, which stops the stage here.
extract_routed $results_dir/6_final.spef {slow fast}
read_flow_constraints
report_crc_paths after $registers
report_stage_timing 6_final
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" $setup_slack $hold_slack]
tee -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $electrical] ne ""} {
  puts $electrical
  error "eco: slew, capacitance or fanout violations after the change"
}
set input [open $report_dir/eco_crc_paths_after.tsv]
gets $input
while {[gets $input line] >= 0} {
  lassign [split $line \t] bit name setup hold
  if {$setup < $setup_margin || $hold < $hold_margin} {
    error "eco: CRC bit $bit at setup $setup ps and hold $hold ps needs repair"
  }
}
close $input
puts "eco: saved 6_final with [llength $new_insts] inverters, no repair needed"

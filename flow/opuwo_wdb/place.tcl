# Top level placement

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

# Keep the buffers from the partitions' chain ends to scan_out
# The functional constraints cut scan_out, so timing repair took these paths
# for slack to spare and shrank and lengthened them into chains of delay cells
# (1.4 ns from a far partition, against the partition's 4.85 ns shift budget).
# They stay as repair_design left them.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      break
    }
    $net setDoNotTouch 1
    $driver setDoNotTouch 1
    incr kept
    set net [[$driver findITerm A] getNet]
  }
}
puts "scan: $kept buffers kept on the paths to scan_out"

# Keep the link and alert inputs to their port buffers
# Each runs from its port through one port buffer to a partition pin 20 um
# away. The partition takes these inputs up to 30 ps before its mean clock
# edge, but the top's hold repair, with its own margin over the timing views,
# put a 79 ps hold cell on a far partition's cs_offer_ready wire, which broke
# the pin's setup budget. Flat timing keeps over 20 ps of hold on these
# wires without hold cells.
set kept 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(cs[0-9]_offer_ready|cs[0-9]_launch_|phy[0-9]_alert)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$buffer getMaster] getName]]} {
      $buffer setDoNotTouch 1
      foreach output [$buffer getITerms] {
        if {[$output isOutputSignal]} {
          [$output getNet] setDoNotTouch 1
        }
      }
      incr kept
    }
  }
}
puts "ports: $kept link and alert input wires kept to their port buffers"

# Keep the buffers from scan_in to the partitions' chain starts
# The functional constraints hold scan_in at 0, so timing repair shrank these
# buffers as it did scan_out's, and a far partition's chain start then came
# early enough to need a negative minimum in the shift budget. Every net from
# the port through buffers alone stays as repair_design left it.
set kept 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {[llength $buffers] == 0 || [llength [lsearch -all -inline -not -regexp \
        [lmap inst $buffers {[$inst getMaster] getName}] {^(BUF|HB|INV)}]] > 0} {
      continue
    }
    $net setDoNotTouch 1
    foreach buffer $buffers {
      $buffer setDoNotTouch 1
      incr kept
      lappend nets [[$buffer findITerm Y] getNet]
    }
  }
}
puts "scan: $kept buffers kept on the paths from scan_in"

# Share the ties of the far partitions' unused inputs
# repair_design gives every tied pin of a block a tie cell of its own, 1,230
# on the far partitions' ft_in_* pins. The pins of each partition edge are
# taken in order along it, tie_fanout at a time, and each group keeps one tie
# cell, placed at its middle pin. The library gives tie cells no fanout or
# capacitance limit, so tie_fanout and the span it gives bound the load.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set load [lindex $loads 0]
  lassign [$load getAvgXY] found x y
  dict lappend groups [list [[$load getInst] getName] [[$inst getMaster] getName] $x] [list $y $inst $load]
}
set removed 0
set ties 0
dict for {key members} $groups {
  lassign $key partition master x
  set members [lsort -integer -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
    set group [lrange $members $first [expr {$first + $tie_fanout - 1}]]
    lassign [lindex $group [expr {[llength $group] / 2}]] middle_y keeper
    set net [[lindex [lmap iterm [$keeper getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    foreach member $group {
      lassign $member y inst load
      if {$inst eq $keeper} {
        continue
      }
      set old_net [$load getNet]
      $load disconnect
      $load connect $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old_net
      incr removed
    }
    $keeper setLocation $x $middle_y
    $net setDoNotTouch 1
    $keeper setDoNotTouch 1
    incr ties
  }
}
detailed_placement
puts "ties: $removed tie cells removed, $ties kept for the partitions' tied pins"

# Repair setup on the placed wires, then legalize again
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Spread the spare cells over the spine
# About 1% of the top's own cells, between the near partitions.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_west [expr {[[[$block findInst u_chan1] getBBox] xMax] / double($dbu) + $partition_halo}]
set spine_east [expr {[[[$block findInst u_chan2] getBBox] xMin] / double($dbu) - $partition_halo}]
place_spare_groups [list $spine_west [expr {[$core yMin] / double($dbu)}] $spine_east [expr {[$core yMax] / double($dbu)}]] \
  $spare_group_count $spare_cells $spare_tie $partition_halo

# Join the new cells' supply pins
connect_supplies

# Check placement, partitions, supplies and constraints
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

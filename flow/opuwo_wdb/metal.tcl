# Top level ID revision

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../metal.tcl

load_released_layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $results_dir/reports
file mkdir $report_dir
set released_id [expr {"0x$::env(METAL_ID_RELEASED)"}]
set changed_id [expr {"0x$::env(METAL_ID_CHANGED)"}]
puts [format "metal: ID 0x%08x becomes 0x%08x" $released_id $changed_id]

# Find the read data registers
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_apb_regs\.prdata_q\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
    dict set registers $bit $inst
  }
}
if {[dict size $registers] != 32} {
  error "metal: found [dict size $registers] read data registers"
}

# Return the net behind any buffers that drive a net
proc unbuffered {net} {
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Return the nets at the inputs of the gate that drives a register's data
proc data_inputs {register} {
  set gate [[[[$register findITerm D] getNet] getFirstOutput] getInst]
  set nets {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[unbuffered [$iterm getNet]] getName]
    }
  }
  return [lsort -unique $nets]
}

# Find the net that loads the ID
# Above bit 7 only the ID and the counter snapshot reach the read data, so
# the term that loads the ID is the one net at the data gate of every bit
# that the released ID sets, and of no bit that it clears. Buffers between
# the term and a gate are looked through.
set id_nets {}
set first 1
for {set bit 8} {$bit < 32} {incr bit} {
  if {($released_id >> $bit) & 1} {
    set inputs [data_inputs [dict get $registers $bit]]
    if {$first} {
      set id_nets $inputs
      set first 0
    } else {
      set id_nets [lmap name $id_nets {expr {$name in $inputs ? $name : [continue]}}]
    }
  }
}
for {set bit 8} {$bit < 32} {incr bit} {
  if {!(($released_id >> $bit) & 1)} {
    set inputs [data_inputs [dict get $registers $bit]]
    set id_nets [lmap name $id_nets {expr {$name in $inputs ? [continue] : $name}}]
  }
}
if {[llength $id_nets] != 1} {
  error "metal: found [llength $id_nets] nets that load the ID: $id_nets"
}
set id_net [$block findNet [lindex $id_nets 0]]
puts "metal: [$id_net getName] loads the ID"

# Collect the copies of the ID term
# The term's net and the buffers behind it carry the same value. Only those
# routed on M4 and below qualify, because their wires are taken up again.
set metal_top_layer M4
set top_level [[[[ord::get_db] getTech] findLayer $metal_top_layer] getRoutingLevel]
set sources {}
foreach net [list $id_net] {
  lappend sources $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [$master getName]]} {
      lappend sources [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set sources [lmap net $sources {expr {[wire_top_level $net] <= $top_level ? $net : [continue]}}]
if {[llength $sources] == 0} {
  error "metal: no copy of the ID term is routed on $metal_top_layer or below"
}
puts "metal: [llength $sources] copies of the ID term qualify: [lmap net $sources {$net getName}]"

# List the bits that change
# A bit that the new ID sets takes the term as one more input of an OR,
# built from the group's AO22 with both pairs tied together. A bit that it
# clears is masked by a NOR of the term and the inverted old data.
set set_bits {}
set cleared_bits {}
for {set bit 0} {$bit < 32} {incr bit} {
  set old [expr {($released_id >> $bit) & 1}]
  set new [expr {($changed_id >> $bit) & 1}]
  if {!$old && $new} {
    lappend set_bits $bit
  } elseif {$old && !$new} {
    lappend cleared_bits $bit
  }
}
puts "metal: bits set [join $set_bits ,], bits cleared [join $cleared_bits ,]"

# Return the point of a net's wire nearest to a point
proc nearest_on_net {net point} {
  set box [[$net getWire] getBBox]
  lassign $point x y
  list [expr {min(max($x, [$box xMin]), [$box xMax])}] [expr {min(max($y, [$box yMin]), [$box yMax])}]
}

# Choose the spare group and the copy of the term
# Each group that still has the cells is rated by the wire that the change
# adds, from the copy of the term and each changed bit's old data to the group
# and back to the register.
set needs [dict create mux [llength $set_bits] inv_\\d [llength $cleared_bits] nor_\\d [llength $cleared_bits]]
set groups [dict create]
dict for {role count} $needs {
  foreach spare [free_spares $role] {
    regexp {^spare_(\d+)_} [$spare getName] -> group
    dict lappend groups $group [list $role $spare]
  }
}
set best ""
dict for {group members} $groups {
  set enough 1
  dict for {role count} $needs {
    if {[llength [lsearch -all -index 0 -exact $members $role]] < $count} {
      set enough 0
    }
  }
  if {!$enough} {
    continue
  }
  set box [[$block findInst spare_${group}_tie] getBBox]
  set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  foreach source $sources {
    set cost [manhattan [nearest_on_net $source $center] $center]
    foreach bit [concat $set_bits $cleared_bits] {
      set data [[dict get $registers $bit] findITerm D]
      set cost [expr {$cost + [manhattan [pin_point [[$data getNet] getFirstOutput]] $center] \
        + [manhattan $center [pin_point $data]]}]
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $group $source]
    }
  }
}
if {$best eq ""} {
  error "metal: no spare group has the cells for the change"
}
lassign $best cost group source
set members [dict get $groups $group]
puts [format "metal: spare group %d with %s, %.2f um of added wire" $group [$source getName] [expr {$cost / double($dbu)}]]

# Report the changed paths before the change
proc report_id_paths {label pins} {
  set output [open $::report_dir/metal_paths_$label.tsv w]
  puts $output "pin\tsetup_slow_ps\thold_fast_ps"
  foreach iterm $pins {
    lassign [pin_slacks $iterm] setup hold
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    puts $output [format "%s\t%.1f\t%.1f" $name $setup $hold]
    puts [format "metal: %s %s setup %.1f ps hold %.1f ps" $label $name $setup $hold]
  }
  close $output
}
set changed_bits [lsort -integer [concat $set_bits $cleared_bits]]
report_id_paths before [lmap bit $changed_bits {[dict get $registers $bit] findITerm D}]
report_free_spares before {nand_\\d nor_\\d inv_\\d buf mux flop} $report_dir/metal_spares.tsv
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# Limit the router to the layers that may change
set_routing_layers -signal $min_routing_layer-$metal_top_layer
global_route -start_incremental

# Return the next unused spare of a role in the group
proc take_spare {role} {
  global members used
  set index [lsearch -index 0 -exact $members $role]
  set spare [lindex $members $index 1]
  set members [lreplace $members $index $index]
  lappend used [$spare getName]
  return $spare
}

# Put each changed bit behind its spares
set used {}
set changed_nets [list $source]
set tie ""
foreach bit $set_bits {
  set data [[dict get $registers $bit] findITerm D]
  set old [$data getNet]
  set spare [take_spare mux]
  set new [odb::dbNet_create $block metal_id_bit_$bit]
  $data disconnect
  $data connect $new
  foreach pin {A1 A2} {
    set tie [connect_spare_input $spare $pin $source]
  }
  foreach pin {B1 B2} {
    connect_spare_input $spare $pin $old
  }
  connect_spare_output $spare Y $new
  lappend changed_nets $old $new
  puts "metal: bit $bit from [$spare getName], ORed with [$source getName]"
}
foreach bit $cleared_bits {
  set data [[dict get $registers $bit] findITerm D]
  set old [$data getNet]
  set inverter [take_spare inv_\\d]
  set gate [take_spare nor_\\d]
  set inverted [odb::dbNet_create $block metal_id_bit_${bit}_inverted]
  set new [odb::dbNet_create $block metal_id_bit_$bit]
  $data disconnect
  $data connect $new
  set tie [connect_spare_input $inverter A $old]
  connect_spare_output $inverter Y $inverted
  connect_spare_input $gate A $source
  connect_spare_input $gate B $inverted
  connect_spare_output $gate Y $new
  lappend changed_nets $old $inverted $new
  puts "metal: bit $bit from [$inverter getName] and [$gate getName], masked by [$source getName]"
}
lappend changed_nets $tie

# Route the changed nets and the tie net
route_changed_nets $changed_nets $min_routing_layer $metal_top_layer $report_dir
report_free_spares after {nand_\\d nor_\\d inv_\\d buf mux flop} $report_dir/metal_spares.tsv

# Save before extraction, which drops the router's patches
save_stage 6_final
set output [open $results_dir/metal_cells.txt w]
puts $output [join $used \n]
close $output
set violations [run_hook route_check $report_dir/metal_route_check.rpt]
if {![string is integer -strict $violations] || $violations > 0} {
  error "metal: $violations router violations after the change"
}

# Time the changed layout
extract_routed $results_dir/6_final.spef {slow fast}
read_flow_constraints
report_id_paths after [lmap bit $changed_bits {[dict get $registers $bit] findITerm D}]
report_stage_timing 6_final
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
puts [format "metal: worst setup %.1f -> %.1f ps, worst hold %.1f -> %.1f ps" $setup_before $setup_after \
  $hold_before $hold_after]
tee -variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {[string trim $electrical] ne ""} {
  puts $electrical
  error "metal: slew, capacitance or fanout violations after the change"
}
foreach bit $changed_bits {
  lassign [pin_slacks [[dict get $registers $bit] findITerm D]] setup hold
  if {$setup < $setup_margin || $hold < $hold_margin} {
    error "metal: read data bit $bit at setup $setup ps and hold $hold ps is under the margins"
  }
}
if {$setup_after < min($setup_before, $setup_margin) || $hold_after < min($hold_before, $hold_margin)} {
  error "metal: the change lowered the worst slack under the margins"
}
puts "metal: saved 6_final with ID 0x[format %08x $changed_id]"

# Channel partition odd offer parity

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../metal.tcl

load_released_layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $results_dir/reports
file mkdir $report_dir

# Find the offer parity register
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^u_drain_sched\.cs_offer\\?\[47\\?\]} [$inst getName]]} {
    lappend registers $inst
  }
}
if {[llength $registers] != 1} {
  error "metal: found [llength $registers] registers for cs_offer bit 47"
}
set register [lindex $registers 0]
set data_net [[$register findITerm D] getNet]
set data_gate [[$data_net getFirstOutput] getInst]
puts "metal: parity register [$register getName], data gate [$data_gate getName] ([[$data_gate getMaster] getName])"

# Return the net that an XOR cell drives, or NULL for any other cell
# A full adder counts through its sum only while its carry is unused.
proc parity_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^X(N)?OR2} $master]} {
    return [[$inst findITerm Y] getNet]
  }
  if {[regexp {^FAx} $master] && [[$inst findITerm CON] getNet] eq "NULL"} {
    return [[$inst findITerm SN] getNet]
  }
  return NULL
}

# Return a net's only load, or NULL if it has more or drives a port
proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]] > 0 || [llength $loads] != 1} {
    return NULL
  }
  return [lindex $loads 0]
}

# Collect the nets that feed the parity alone
# The parity reaches the data gate from an XOR tree. Each net that drives a
# single pin of that tree, through XOR cells with no other load all the way
# up, enters the parity exactly once, so inverting any one of them inverts
# the parity bit and nothing else.
set roots {}
foreach iterm [$data_gate getITerms] {
  set net [$iterm getNet]
  if {[$iterm isInputSignal] && $net ne "NULL" && [$net getFirstOutput] ne "NULL" \
      && [parity_output [[$net getFirstOutput] getInst]] ne "NULL" && [only_load $net] ne "NULL"} {
    lappend roots $net
  }
}
if {[llength $roots] != 1} {
  error "metal: found [llength $roots] parity trees at [$data_gate getName]"
}
set candidates {}
set stack $roots
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  lappend candidates $net
  set gate [[$net getFirstOutput] getInst]
  if {[parity_output $gate] ne $net} {
    continue
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [only_load [$iterm getNet]] ne "NULL"} {
      lappend stack [$iterm getNet]
    }
  }
}
puts "metal: [llength $candidates] nets feed the parity alone"

# Rate each net with its nearest free inverter
# The detour is the wire that the inverter adds between the net's driver and
# its load. Only nets routed on M4 and below qualify, because their wires are
# taken up again.
set metal_top_layer M4
set top_level [[[[ord::get_db] getTech] findLayer $metal_top_layer] getRoutingLevel]
set min_parity_slack 40.0
set inverters [free_spares inv_\\d]
set output [open $report_dir/metal_candidates.tsv w]
puts $output "net\ttop_level\tsetup_slow_ps\thold_fast_ps\tspare\tdetour_um"
set choices {}
foreach net $candidates {
  set driver [pin_point [$net getFirstOutput]]
  set load [only_load $net]
  set sink [pin_point $load]
  set best NULL
  set best_detour 0
  foreach spare $inverters {
    set point [pin_point [$spare findITerm A]]
    set detour [expr {[manhattan $driver $point] + [manhattan $point $sink] - [manhattan $driver $sink]}]
    if {$best eq "NULL" || $detour < $best_detour} {
      set best $spare
      set best_detour $detour
    }
  }
  lassign [pin_slacks $load] setup hold
  set level [wire_top_level $net]
  set detour_um [expr {$best_detour / double($dbu)}]
  puts $output [format "%s\t%d\t%.1f\t%.1f\t%s\t%.2f" [$net getName] $level $setup $hold [$best getName] $detour_um]
  if {$level <= $top_level && $setup >= $min_parity_slack && ![$net isDoNotTouch]} {
    lappend choices [list $detour_um [expr {-$setup}] $net $best $load]
  }
}
close $output
if {[llength $choices] == 0} {
  error "metal: no parity net on $metal_top_layer or below has $min_parity_slack ps to spare"
}
lassign [lindex [lsort -real -index 0 [lsort -real -index 1 $choices]] 0] detour_um negative_setup net spare load
puts [format "metal: invert %s at %s/%s with %s, detour %.2f um, setup %.1f ps" [$net getName] \
  [[$load getInst] getName] [[$load getMTerm] getName] [$spare getName] $detour_um [expr {-$negative_setup}]]

# Report the changed paths before the change
proc report_parity_paths {label pins} {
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
report_parity_paths before [list $load [$register findITerm D]]
report_free_spares before {nand_\\d nor_\\d inv_\\d buf mux flop} $report_dir/metal_spares.tsv
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# Limit the router to the layers that may change
set_routing_layers -signal $min_routing_layer-$metal_top_layer
global_route -start_incremental

# Put the inverter between the net and its load
set inverted [odb::dbNet_create $block metal_offer_parity]
$load disconnect
$load connect $inverted
set tie [connect_spare_input $spare A $net]
connect_spare_output $spare Y $inverted
puts "metal: [$spare getName] drives [[$load getInst] getName]/[[$load getMTerm] getName] from [$net getName]"

# Route the net, the inverter's output and the tie net
route_changed_nets [list $net $inverted $tie] $min_routing_layer $metal_top_layer $report_dir
report_free_spares after {nand_\\d nor_\\d inv_\\d buf mux flop} $report_dir/metal_spares.tsv

# Save before extraction, which drops the router's patches
save_stage 6_final
set output [open $results_dir/metal_cells.txt w]
puts $output [join [list [$spare getName]] \n]
close $output
set violations [run_hook route_check $report_dir/metal_route_check.rpt]
if {![string is integer -strict $violations] || $violations > 0} {
  error "metal: $violations router violations after the change"
}

# Time the changed layout
# The inverter adds its delay to paths with at least min_parity_slack to
# spare, and the flow's margins must still hold on every changed path.
extract_routed $results_dir/6_final.spef {slow fast}
read_flow_constraints
report_parity_paths after [list [$spare findITerm A] $load [$register findITerm D]]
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
foreach iterm [list [$spare findITerm A] $load [$register findITerm D]] {
  lassign [pin_slacks $iterm] setup hold
  if {$setup < $setup_margin || $hold < $hold_margin} {
    error "metal: [[$iterm getInst] getName] at setup $setup ps and hold $hold ps is under the margins"
  }
}
if {$setup_after < min($setup_before, $setup_margin) || $hold_after < min($hold_before, $hold_margin)} {
  error "metal: the change lowered the worst slack under the margins"
}
puts "metal: saved 6_final with [$spare getName] inverting the offer parity"

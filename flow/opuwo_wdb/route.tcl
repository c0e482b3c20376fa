# Top level detailed route

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/balance.tcl
load_stage 5_1_grt

set report_dir $results_dir/reports
file mkdir $report_dir

# Route on the global route's guides
detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Repair timing on the extracted wires
# Nets that detailed routing made longer than the global route foretold are
# resized and buffered here, with the port budgets read over the routed clock.
# The setup margin covers the gap between this extraction and sign-off's,
# which was 6 ps on the partition's feedthrough inputs.
extract_routed $results_dir/5_2_route.spef {slow fast}
set ::clock_tree_built 1
read_flow_constraints
report_worst_slack -max
report_worst_slack -min

# Balance the trees again on the extracted wires
# The clock stage balances on placement estimates, which put the far pins up
# to 23 ps off their extracted arrival at SS. Here each round foretells four
# moves from the delay of the cells in place: one delay cell more or fewer in
# front of the spine's register tree, and one more or fewer in front of each
# near partition's pin. The move that foretells the smallest worst gap over
# both corners and all four partitions is made while that is smaller than
# now. Each round routes its new nets before it extracts, and the repairs
# below see the new clock.
# A whole delay cell moves the spine's registers by about 26 ps at SS and 13 ps
# at FF, so a gap of 10 to 15 ps at both corners had no move that made it
# smaller. One more move gives the register delay cells another mix of the
# threshold flavors of their footprint, which shifts the two corners by
# different steps of a few ps. Each cell's flavors are tried in place one at a
# time, and a mix is foretold as the sum of its cells' shifts.
proc cell_delay {name} {
  set delay [dict create]
  foreach corner {slow fast} {
    dict set delay $corner [expr {[pin_arrival $name/Y $corner] - [pin_arrival $name/A $corner]}]
  }
  return $delay
}

proc bypass_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  if {[$input_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$input_net getWire]
  }
}

proc shifted_gaps {gaps shift partitions} {
  dict map {key gap} $gaps {
    lassign [split $key ,] corner partition
    expr {[lsearch -exact $partitions $partition] >= 0 ? $gap + [dict get $shift $corner] : $gap}
  }
}

set block [ord::get_db_block]
set all_partitions [dict keys $partitions]
report_balance
for {set round 0} {$round < $balance_rounds} {incr round} {
  set gaps [tree_gaps]
  set register_delay ""
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match register_clock_delay* [[$iterm getInst] getName]]} {
      set register_delay [[$iterm getInst] getName]
    }
  }
  set near_delays {}
  foreach partition $near_partitions {
    set driver [[[[$block findInst $partition] findITerm clk] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ${partition}_clock_delay* [[$driver getInst] getName]]} {
      lappend near_delays [[$driver getInst] getName]
    }
  }
  set moves [dict create]
  if {$register_delay ne ""} {
    set step [cell_delay $register_delay]
    set back [dict map {corner delay} $step {expr {-$delay}}]
    dict set moves register_more [worst_gap [shifted_gaps $gaps $back $all_partitions]]
    dict set moves register_fewer [worst_gap [shifted_gaps $gaps $step $all_partitions]]
  }
  if {[llength $near_delays] == [llength $near_partitions]} {
    set step [cell_delay [lindex $near_delays 0]]
    set back [dict map {corner delay} $step {expr {-$delay}}]
    dict set moves near_more [worst_gap [shifted_gaps $gaps $step $near_partitions]]
    dict set moves near_fewer [worst_gap [shifted_gaps $gaps $back $near_partitions]]
  }
  set register_cells {}
  foreach inst [$block getInsts] {
    if {[string match register_clock_delay* [$inst getName]] &&
        [lsearch -exact $register_delay_flavors [[$inst getMaster] getName]] >= 0} {
      lappend register_cells $inst
    }
  }
  set steps {}
  foreach inst $register_cells {
    set present [[$inst getMaster] getName]
    set cell_steps [dict create $present {slow 0 fast 0}]
    foreach flavor $register_delay_flavors {
      if {$flavor ne $present} {
        $inst swapMaster [[ord::get_db] findMaster $flavor]
        set trial [tree_gaps]
        dict set cell_steps $flavor [dict create \
          slow [expr {[dict get $gaps slow,u_chan0] - [dict get $trial slow,u_chan0]}] \
          fast [expr {[dict get $gaps fast,u_chan0] - [dict get $trial fast,u_chan0]}]]
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $present]
    lappend steps $cell_steps
  }
  set mixes {{}}
  foreach inst $register_cells {
    set mixes [concat {*}[lmap mix $mixes {lmap flavor $register_delay_flavors {concat $mix [list $flavor]}}]]
  }
  foreach mix $mixes {
    set shift {slow 0 fast 0}
    foreach cell_steps $steps flavor $mix {
      set shift [dict map {corner delay} $shift {expr {$delay + [dict get $cell_steps $flavor $corner]}}]
    }
    if {[dict get $shift slow] == 0 && [dict get $shift fast] == 0} {
      continue
    }
    set back [dict map {corner delay} $shift {expr {-$delay}}]
    set worst [worst_gap [shifted_gaps $gaps $back $all_partitions]]
    if {![dict exists $moves register_flavors] || $worst < [dict get $moves register_flavors]} {
      dict set moves register_flavors $worst
      set best_mix $mix
    }
  }
  set best ""
  set best_worst [worst_gap $gaps]
  dict for {move worst} $moves {
    if {$worst < $best_worst} {
      set best $move
      set best_worst $worst
    }
  }
  puts [format "clock tree: worst gap %.1f ps on extracted wires, next move %s" [worst_gap $gaps] \
    [expr {$best eq "" ? "none" : $best}]]
  if {$best eq ""} {
    break
  }

  global_route -start_incremental
  switch $best {
    register_more {
      insert_buffer -buffer_cell [[[$block findInst $register_delay] getMaster] getName] \
        -load_pins [get_pins $register_delay/A] -buffer_name register_clock_delay -net_name register_clock_delay
    }
    register_fewer {
      bypass_buffer $register_delay
    }
    near_more {
      foreach partition $near_partitions {
        insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins $partition/clk] \
          -buffer_name ${partition}_clock_delay -net_name ${partition}_clock_delay
      }
    }
    near_fewer {
      foreach name $near_delays {
        bypass_buffer $name
      }
    }
    register_flavors {
      foreach inst $register_cells flavor $best_mix {
        $inst swapMaster [[ord::get_db] findMaster $flavor]
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  extract_routed $results_dir/5_2_route.spef {slow fast}
  read_flow_constraints
}
report_balance

write_hold_endpoints 5_2_route $hold_margin
run_hook route_repair $platform_dir/rcx_patterns.rules $setup_margin $hold_margin $slew_margin $cap_margin

# Take SLVT cells back to LVT where setup allows
# The top lost about 4,000 RVT hold and repair cells, which left its SLVT share
# over release 1.1's. Each SLVT cell off the clock tree and off the paths into
# the partitions, whose worst setup slack is over slvt_swap_slack, becomes its
# LVT twin of the same footprint, and goes back if its slack falls under the
# margin. The paths into the partitions are left alone because the top times
# them against the partitions' views, which are far looser than the budgets.
set block [ord::get_db_block]
set db [ord::get_db]
set kept [dict create]
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $kept [$inst getName]] || [[$inst getMaster] isSequential] ||
        [[$inst getMaster] isBlock]} {
      continue
    }
    dict set kept [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
}
set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $master] || [$inst isDoNotTouch] || [dict exists $kept [$inst getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  if {$slack ne "INF" && $slack > $slvt_swap_slack} {
    lappend candidates [list $inst $pin $slack $master]
  }
}
set swapped 0
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  lassign $candidate inst pin slack master
  $inst swapMaster [$db findMaster [regsub {_SL$} $master _L]]
  if {[get_property $pin slack_max] < $setup_margin || [get_property $pin slack_min] < $hold_margin} {
    $inst swapMaster [$db findMaster $master]
  } else {
    incr swapped
  }
}
puts "threshold swap: $swapped of [llength $candidates] SLVT cells with over $slvt_swap_slack ps of setup now LVT,\
  [dict size $kept] cells on the paths into the partitions left alone"

report_stage_timing 5_2_route

# Route again over the repaired cells
# Extraction drops the router's patches, which this pass puts back.
detailed_route -output_drc $report_dir/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
connect_supplies

# Save the route, then count the violations that it left
# The database is kept even with violations, and the final stage reports the
# count.
save_stage 5_2_route
set violations [run_hook route_check $report_dir/5_2_route_check.rpt]
set output [open $results_dir/5_2_route.violations w]
puts $output $violations
close $output

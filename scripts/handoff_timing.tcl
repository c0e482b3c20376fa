# Final layout timed with one mode's constraints

source flow/common.tcl
source flow/$::env(HANDOFF_DESIGN)/setup.tcl
set sdc $::env(HANDOFF_SDC)
set figures_path $::env(HANDOFF_FIGURES)
set corners {slow fast}

# Read the cells, the partition's views and the routed DEF
read_platform_lefs
if {[info exists partition_dir]} {
  read_lef $partition_dir/wdb_chan.lef
}
read_platform_libs $corners
read_def $results_dir/6_final.def

# Read the parasitics of each corner
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/${design}_$corner.spef
}

# Bring timing up to date before the constraints
# The first update prints the models' own warnings, which concern the
# libraries and would fail the strict read of the constraints.
worst_slack -max

# Read the flow's constraints as the final stage does
# They take their reference registers from the built tree, which the sign-off
# helper finds only when told that it is there.
if {$::env(HANDOFF_FLOW_SDC)} {
  set ::clock_tree_built 1
  read_flow_constraints $sdc
} else {
  tee -variable messages [list read_sdc $sdc]
  set warnings [regexp -all -line -nocase {^\W*(warning|error)} $messages]
  if {$warnings > 0} {
    error "timing: reading $sdc gave warnings ($warnings)"
  }
  puts "timing: $sdc read alone without warnings"
}

# Find the worst slack of the paths that start or end at ports
proc port_slack {side corner args} {
  set worst ""
  foreach path [find_timing_paths {*}$args -path_delay $side -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : $worst}]
}

# Write the figures
set output [open $figures_path w]
foreach corner $corners {
  foreach side {max min} {
    puts $output "$side worst $corner [worst_slack -$side -corner $corner]"
    puts $output "$side tns $corner [total_negative_slack -$side -corner $corner]"
    puts $output "$side inputs $corner [port_slack $side $corner -from [all_inputs -no_clocks]]"
    puts $output "$side outputs $corner [port_slack $side $corner -to [all_outputs]]"
  }
}
set ports [concat [all_inputs -no_clocks] [all_outputs]]
foreach port $ports {
  foreach side {max min} {
    puts $output "$side port [get_full_name $port] [get_property $port slack_$side]"
  }
}
close $output
puts [format "timing: %s with %s: setup %.2f ps, hold %.2f ps, %d ports" $design $sdc \
  [worst_slack -max] [worst_slack -min] [llength $ports]]
puts "timing: wrote $figures_path"

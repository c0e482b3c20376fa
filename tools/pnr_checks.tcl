# Layout tool additions to the flow stages

# Estimate routability after placement
# The check routes a copy of the design without timing and changes nothing.
proc hook_place {report_dir} {
  set report $report_dir/3_place_congestion.rpt
  if {[check_routability -allow_congestion -report_file $report]} {
    puts "routability: clean"
  } else {
    puts "routability: congested, see $report"
  }
}

# Bound the skew of the clock tree
# The tree builder otherwise spends skew on data paths, which breaks the
# sign-off skew limit at the port registers.
proc hook_cts_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Pad only the ends that miss the hold margin
# The repair otherwise also pads ends that meet the margin narrowly, which
# took over 1,400 hold cells at one partition stage for 553 ends under it.
proc hook_hold_options {} {
  return [list -hold_missed_only]
}

# Count the violations that the detailed route left
# The router's own check runs without routing anything and writes every
# violation, opens included, to the report.
proc hook_route_check {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} {
    error "route: the check wrote no report"
  }
  set input [open $report]
  set count [regexp -all -line {^violation type:} [read $input]]
  close $input
  puts "route: $count violations after the detailed route, see $report"
  return $count
}

# Repair timing on the extracted route
# The router's own repair extracts, repairs, routes the changes and undoes a
# round that loses, so that paths that grew in detailed routing are mended.
proc hook_route_repair {rules setup_margin hold_margin slew_margin cap_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] \
    -setup_margin $setup_margin -hold_margin $hold_margin -hold_args [hook_hold_options] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}

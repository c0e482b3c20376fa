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

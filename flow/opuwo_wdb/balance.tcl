# Balance of the spine's registers against the partitions' registers

# Read a partition view's mean clock arrival inside the partition
proc inside_arrival {corner} {
  global partition_dir
  set input [open $partition_dir/wdb_chan_$corner.clock]
  set inside [string trim [read $input]]
  close $input
  return $inside
}

# Compare each partition's registers with the spine's
proc report_balance {} {
  global partitions
  foreach corner {slow fast} {
    set inside [inside_arrival $corner]
    set top_mean [mean_clock_arrival clk $corner]
    foreach {name orient} $partitions {
      set arrival [pin_arrival $name/clk $corner]
      puts [format "clock tree: %s %s pin %.1f + %.1f inside = %.1f ps, spine's registers %.1f ps, gap %.1f ps" \
        $corner $name $arrival $inside [expr {$arrival + $inside}] $top_mean \
        [expr {$top_mean - $arrival - $inside}]]
    }
  }
}

# Gap of each partition's registers to the spine's, at each corner
proc tree_gap {name corner} {
  expr {[pin_arrival $name/clk $corner] + [inside_arrival $corner] - [mean_clock_arrival clk $corner]}
}
proc tree_gaps {} {
  global partitions
  set gaps {}
  foreach corner {slow fast} {
    foreach {name orient} $partitions {
      dict set gaps $corner,$name [tree_gap $name $corner]
    }
  }
  return $gaps
}
proc worst_gap {gaps {shift {slow 0 fast 0}}} {
  set worst 0
  dict for {key gap} $gaps {
    set corner [lindex [split $key ,] 0]
    set worst [expr {max($worst, abs($gap - [dict get $shift $corner]))}]
  }
  return $worst
}

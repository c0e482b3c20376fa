# Clock latency behind the port budgets

source flow/common.tcl
source flow/$::env(HANDOFF_DESIGN)/setup.tcl
set corners $::env(HANDOFF_CORNERS)
set figures_path $::env(HANDOFF_FIGURES)

# Give the top the partition's typical view too
if {[info exists block_libs]} {
  dict set block_libs typical $partition_dir/wdb_chan_typical.lib
}

# Load the final layout with the flow's extraction at each corner
load_stage 6_final $corners
foreach corner $corners {
  read_spef -corner $corner $results_dir/6_final.spef
}
set ::clock_tree_built 1

# Bring timing up to date before the constraints
# The first update prints the models' own warnings, which concern the
# libraries and would fail the strict read of the constraints.
worst_slack -max
read_flow_constraints

# Take the reference registers from a session of other corners, if named
set references {}
if {[info exists ::env(HANDOFF_REFERENCES)] && $::env(HANDOFF_REFERENCES) ne ""} {
  set input [open $::env(HANDOFF_REFERENCES)]
  foreach line [split [read $input] \n] {
    lassign [split [string trim $line] " "] kind clock name
    if {$kind eq "reference"} {
      dict set references $clock $name
    }
  }
  close $input
  if {[dict size $references] == 0} {
    error "clock: no reference register in $::env(HANDOFF_REFERENCES)"
  }
}

# Read the mean of a pin's early and late arrival after the rising edge
proc rising_arrival {clock pin corner} {
  tee -quiet -variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock: no rising $clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

# Measure each clock's mean and its reference register
set output [open $figures_path w]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  if {[dict exists $references $clock]} {
    set name [dict get $references $clock]
    set pin [get_pins $name]
  } else {
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if {$at < 0} {
      error "clock: $clock has no reference register, so its tree is not propagated"
    }
    set pin [lindex $words $at+1]
    set name [get_full_name $pin]
  }
  if {[llength $pin] != 1} {
    error "clock: $name matches [llength $pin] pins"
  }
  puts $output "reference $clock $name"
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    set arrival [rising_arrival $clock $pin $corner]
    puts $output [format "latency %s %s %.4f %.4f" $clock $corner $mean $arrival]
    puts [format "clock: %s at %s: registers' mean %.1f ps, reference %s %.1f ps" \
      $clock $corner $mean $name $arrival]
  }
}
close $output
puts "clock: wrote $figures_path"

# Channel partition abstract and timing views

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl

# Load one corner per session
# With both corners loaded the fast view would take the slow clock-to-output.
set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_VIEW_STAGE)
load_stage $stage $corner

# Extract a routed stage, estimate an earlier one
# The wires come first, because the port budgets count from the mean clock
# arrival that the constraints take when they are read.
if {[string match {[56]_*} $stage]} {
  extract_routed $results_dir/${stage}_$corner.spef $corner
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1

# Read the constraints without the port drivers
# A timing view counts an input's driving cell into every arc from that port,
# the clock's included, and the top puts its own drivers in front of it.
rename ::set_driving_cell ::flow_set_driving_cell
proc ::set_driving_cell {args} {}
read_flow_constraints
rename ::set_driving_cell {}
rename ::flow_set_driving_cell ::set_driving_cell
puts "abstract: $corner view from $stage"

# Write the timing view of this corner
write_timing_model -corner $corner -library_name wdb_chan_$corner $results_dir/wdb_chan_$corner.lib

# Write the mean clock arrival at the registers
# The view gives only the earliest and latest register, and the top balances
# its tree against the mean.
set mean [mean_clock_arrival clk]
set output [open $results_dir/wdb_chan_$corner.clock w]
puts $output [format %.2f $mean]
close $output
puts [format "abstract: mean clock arrival %.1f ps at %s" $mean $corner]

# Write the abstract once, from the slow session
if {$corner ne "slow"} {
  exit
}
set abstract $results_dir/wdb_chan.lef
write_abstract_lef -bloat_occupied_layers $abstract.full

# Open the M6 bands in the abstract
# The tool closes every layer in use over the whole block, but the top routes
# its own wires across the partition in the bands.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set m6_rects {}
set low 0.0
foreach band [concat $m6_bands [list [list $die_height $die_height]]] {
  lassign $band band_low band_high
  if {$band_low > $low} {
    lappend m6_rects [format "     RECT  0 %.3f %.3f %.3f ;" $low $width $band_low]
  }
  set low $band_high
}
set input [open $abstract.full]
set text [read $input]
close $input
set obstructions [string first "\n  OBS\n" $text]
set tail [string range $text $obstructions end]
set pattern "(LAYER M6 ;\n)\\s*RECT\[^\n\]*\n"
if {$obstructions < 0 || ![regsub $pattern $tail "\\1[join $m6_rects \n]\n" tail]} {
  error "abstract: no M6 obstruction to open"
}
set text "[string range $text 0 [expr {$obstructions - 1}]]$tail"

# Split each supply strap pin into pieces
# The top's drop analysis feeds a block's power into the middle of each of its
# supply pin shapes, so a strap pin across the whole partition took all its
# current at the middle column (6% of drop at the top). Pieces about one of the
# top's M7 pitches long spread it as the partition's own grid does.
set supply_pin_piece 10.8
set pieces 0
foreach supply {VDD VSS} {
  set start [string first "  PIN $supply\n" $text]
  set end [string first "  END $supply\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "abstract: no pin $supply"
  }
  set pin_text ""
  foreach line [split [string range $text $start [expr {$end - 1}]] \n] {
    if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x1 y1 x2 y2]
        && $x2 - $x1 > 2 * $supply_pin_piece} {
      set count [expr {int(round(($x2 - $x1) / $supply_pin_piece))}]
      set step [expr {($x2 - $x1) / $count}]
      for {set k 0} {$k < $count} {incr k} {
        append pin_text [format "%sRECT  %.3f %s %.3f %s ;\n" $indent [expr {$x1 + $k * $step}] $y1 \
          [expr {$x1 + ($k + 1) * $step}] $y2]
        incr pieces
      }
    } elseif {$line ne ""} {
      append pin_text "$line\n"
    }
  }
  set text "[string range $text 0 [expr {$start - 1}]]$pin_text[string range $text $end end]"
}
puts "abstract: supply strap pins written as $pieces pieces"
set output [open $abstract w]
puts -nonewline $output $text
close $output
puts "abstract: wrote $abstract with [llength $m6_rects] M6 obstructions around the bands"

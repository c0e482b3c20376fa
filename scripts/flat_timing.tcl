# Flat timing across both levels

source [file dirname [info script]]/../flow/common.tcl

set flat_dir $::env(FLAT_DIR)
set chan_dir $::env(FLAT_CHAN_DIR)
set top_dir $::env(FLAT_TOP_DIR)
set step $::env(FLAT_STEP)

# Extract one level
# A library is read first, because set_layer_rc takes the session's resistance
# unit from it. Without one the via resistances of setRC.tcl are read as ohms
# and come out a thousand times too small.
if {$step eq "extract"} {
  set level $::env(FLAT_LEVEL)
  set level_dir [dict get [list wdb_chan $chan_dir opuwo_wdb $top_dir] $level]
  read_platform_libs slow
  read_platform_lefs
  if {$level eq "opuwo_wdb"} {
    read_lef $chan_dir/wdb_chan.lef
  }
  read_def $level_dir/6_final.def
  set_flow_rc
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

  # Write one file per corner
  # The kit has one set of extraction rules, so both files hold the same values.
  foreach corner {slow fast} {
    write_spef $flat_dir/${level}_$corner.spef
    puts "flat: wrote $flat_dir/${level}_$corner.spef"
  }

  # List the partition placements
  if {$level eq "opuwo_wdb"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set output [open $flat_dir/placements.tsv w]
    puts $output "instance\torient\tx_um\ty_um\twidth_um\tdie_width_um"
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "wdb_chan"} {
        continue
      }
      set box [$inst getBBox]
      puts $output [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box dx] / double($dbu)}] [expr {[[$block getDieArea] dx] / double($dbu)}]]
    }
    close $output
  }
  exit
}

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set session ${corner}_$mode
set report_dir $flat_dir/$session
file mkdir $report_dir
set results [open $report_dir/results.part w]
puts $results "kind\tsession\tinstance\tname\tcheck\tvalue\tdetail"

# Write one result line
proc record {kind instance name check value {detail ""}} {
  global results session
  puts $results [join [list $kind $session $instance $name $check $value $detail] \t]
  flush $results
}

# Check that the parasitics reach every driver with a load
# A driver whose net has no load (an unused adder carry, a spare buffer) is
# not routed, so the extraction has no net for it and it is only counted. A
# driver that cannot be found again by name counts as loaded.
proc check_annotation {label} {
  tee -quiet -variable text {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  set partial {}
  set list_name ""
  foreach line [split $text \n] {
    if {[regexp {Found (\d+) partially unannotated} $line]} {
      set list_name partial
    } elseif {[regexp {Found (\d+) unannotated} $line]} {
      set list_name unannotated
    } elseif {[string trim $line] ne "" && $list_name ne ""} {
      lappend $list_name [string trim $line]
    }
  }
  set loaded {}
  foreach name $unannotated {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      lappend loaded $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $name
    }
  }
  set idle [expr {[llength $unannotated] - [llength $loaded]}]
  record annotation $label drivers unannotated [llength $loaded]
  record annotation $label drivers partial [llength $partial]
  record annotation $label drivers no_load $idle
  if {[llength $loaded] > 0 || [llength $partial] > 0} {
    error "parasitics: $label has [llength $loaded] loaded drivers without parasitics and [llength $partial]\
      only in part, first [lindex [concat $loaded $partial] 0]"
  }
  puts "parasitics: $label annotated, $idle drivers without a load left out"
}

# Read a level's constraints on the propagated tree
proc read_mode_constraints {sdc} {
  set ::clock_tree_built 1
  read_flow_constraints $sdc
  set_propagated_clock [all_clocks]
}

# Find the mean clock arrival at each partition's registers and the top's
# It is taken midway between the early and late arrival of the rising edge at
# each clocked register, leaving out the SRAMs and clock gates, as the port
# budgets count it. Registers outside the named instances count as the top's.
# A register whose clock a constant holds off (the far partitions' feedthrough,
# whose gate enable is tied low) has no arrival and is left out too.
proc clock_means {instances} {
  set sums {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_clock_gate]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq "" || abs($late) > 1e9 || abs($early) > 1e9} {
      continue
    }
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {[lsearch -exact $instances $owner] < 0} {
      set owner top
    }
    dict lappend sums $owner [expr {($late + $early) / 2.0}]
  }
  set means {}
  foreach owner [concat $instances top] {
    if {![dict exists $sums $owner]} {
      error "clock: no register of clk in $owner"
    }
    set times [dict get $sums $owner]
    dict set means $owner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Find the worst path of a search and write it out
# Every path group is searched, and the worst of their paths is kept.
proc worst_path {report delay args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return [list "" "" ""]
  }
  report_checks {*}$args -path_delay $delay -group_path_count 1 -fields {slew capacitance fanout} \
    -digits 1 > $report
  return [list [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
    [get_full_name [get_property $worst endpoint]]]
}

# Read the worst slack and total negative slack of the design
proc design_slack {instance} {
  foreach {check delay} {setup max hold min} {
    tee -quiet -variable text "report_worst_slack -$delay -digits 2"
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> worst
    tee -quiet -variable text "report_tns -$delay -digits 2"
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> total
    record design $instance all $check $worst
    record design_tns $instance all $check $total
    puts "timing: $instance $check worst [format %.1f $worst] ps, total negative [format %.1f $total] ps"
  }
}

# Collect each port's timing relative to a mean clock arrival
# Returns {name {arrival_max .. required_min ..}} for every pin that is timed.
proc port_timing {objects mean} {
  set found {}
  foreach object $objects {
    set times {}
    foreach property {arrival_max arrival_min required_max required_min} {
      set value [get_property $object $property]
      if {$value eq "" || abs($value) > 1e9} {
        continue
      }
      dict set times $property [expr {$value - $mean}]
    }
    dict set found [get_property $object name] [list [get_property $object direction] $times]
  }
  return $found
}

puts "flat: $session, [file tail $chan_dir] and [file tail $top_dir] final netlists"
read_platform_libs $corner
read_verilog $chan_dir/6_final.v
read_verilog $top_dir/6_final.v

# Time the partition alone
link_design wdb_chan
read_spef $flat_dir/wdb_chan_$corner.spef
check_annotation wdb_chan
read_mode_constraints constraints/wdb_chan.$mode.sdc
design_slack alone
set alone_mean [dict get [clock_means {}] top]
record clock alone mean_arrival all [format %.2f $alone_mean]
set alone_ports [port_timing [get_ports *] $alone_mean]
set registers [all_registers -cells]
foreach {check delay} {setup max hold min} {
  lassign [worst_path $report_dir/alone_internal_$check.rpt $delay -from $registers -to $registers] slack from to
  record internal alone all $check $slack "$from -> $to"
}
puts [format "clock: partition alone, mean arrival %.1f ps" $alone_mean]

# Link the top with the partition's netlist in every placement
link_design opuwo_wdb
set instances [lsort [lmap cell [get_cells -filter "ref_name == wdb_chan" *] {get_full_name $cell}]]
if {[llength $instances] != 4} {
  error "flat: expected four wdb_chan instances, found [llength $instances]"
}
read_spef $flat_dir/opuwo_wdb_$corner.spef
foreach instance $instances {
  read_spef -path $instance $flat_dir/wdb_chan_$corner.spef
}
check_annotation opuwo_wdb
read_mode_constraints constraints/opuwo_wdb.$mode.sdc
design_slack flat
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
    > $report_dir/flat_$check.rpt
}

# Measure the mean clock arrivals
set means [clock_means $instances]
dict for {owner mean} $means {
  record clock $owner mean_arrival all [format %.2f $mean]
  puts [format "clock: %s mean arrival %.1f ps" $owner $mean]
}

# Sort the registers by placement
set inside {}
foreach register [all_registers -cells] {
  dict lappend inside [lindex [split [get_full_name $register] /] 0] $register
}

foreach instance $instances {
  set mean [dict get $means $instance]
  set inputs [delete_from_list [get_pins -filter "direction == input" $instance/*] [get_pins $instance/clk]]
  set outputs [get_pins -filter "direction == output" $instance/*]

  # Time the paths across the boundary
  foreach {side pins} [list into $inputs out_of $outputs] {
    foreach {check delay} {setup max hold min} {
      lassign [worst_path $report_dir/${instance}_${side}_$check.rpt $delay -through $pins] slack from to
      record boundary $instance $side $check $slack "$from -> $to"
      puts "boundary: $instance $side $check [expr {$slack eq {} ? {no path} : [format %.1f $slack]}]"
    }
  }

  # Time the paths inside
  set registers [dict get $inside $instance]
  foreach {check delay} {setup max hold min} {
    lassign [worst_path $report_dir/${instance}_internal_$check.rpt $delay -from $registers -to $registers] \
      slack from to
    record internal $instance all $check $slack "$from -> $to"
  }

  # Compare each pin with what the partition was timed against
  # An input must arrive no later (setup) and no earlier (hold) after the mean
  # clock edge than the partition's own input delay put it. An output must be
  # needed no earlier (setup) and held no longer (hold) than its output delay
  # asked. Each margin is the worst over the bits of a port.
  set worst {}
  dict for {name timing} [port_timing [concat $inputs $outputs] $mean] {
    lassign $timing direction flat
    if {![dict exists $alone_ports $name]} {
      error "budget: $instance/$name is no port of the partition alone"
    }
    set alone [lindex [dict get $alone_ports $name] 1]
    set base [regsub {\[[0-9]+\]$} $name {}]
    foreach {check property sign} {setup max 1 hold min -1} {
      set key [expr {$direction eq "input" ? "arrival_$property" : "required_$property"}]
      if {![dict exists $flat $key] || ![dict exists $alone $key]} {
        continue
      }
      set flat_time [dict get $flat $key]
      set alone_time [dict get $alone $key]
      set margin [expr {$direction eq "input" ? $sign * ($alone_time - $flat_time) : $sign * ($flat_time - $alone_time)}]
      if {![dict exists $worst $base,$check] || $margin < [lindex [dict get $worst $base,$check] 0]} {
        dict set worst $base,$check [list $margin $name $direction $flat_time $alone_time]
      }
    }
  }
  dict for {key entry} $worst {
    lassign [split $key ,] base check
    lassign $entry margin name direction flat_time alone_time
    record budget $instance $base $check [format %.2f $margin] \
      [format "%s %s flat %.2f alone %.2f" $name $direction $flat_time $alone_time]

    # Write the path through a pin that is over budget
    if {$margin < 0} {
      set delay [dict get {setup max hold min} $check]
      report_checks -through [get_pins $instance/$name] -path_delay $delay -fields {slew capacitance fanout} \
        -digits 1 > $report_dir/${instance}_budget_${base}_$check.rpt
    }
  }
  puts "budget: $instance, [dict size $worst] port checks compared"
}

# Keep the results only from a session that finished
close $results
file rename -force $report_dir/results.part $report_dir/results.tsv
puts "flat: $session finished, results in $report_dir/results.tsv"

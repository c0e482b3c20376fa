# Flow library for ASAP7

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(FLOW_RESULTS)
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 2}]
set_thread_count $thread_count

# Load the layout tool's own additions to the stages, if the make include names
# a file of them
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Run a stage's addition, if there is one
proc run_hook {name args} {
  if {[llength [info commands ::hook_$name]] > 0} {
    ::hook_$name {*}$args
  }
}

# Threshold flavors that synthesis may choose
set vt_tags {R L SL}
set vt_names {R RVT L LVT SL SLVT}

# Read the technology, cell and SRAM abstracts
proc read_platform_lefs {} {
  global platform_dir vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
}

# Read Liberty of the named corners for every flavor
# The SRAM has a typical view only, so it serves every corner.
proc read_platform_libs {{corners {slow fast}}} {
  global platform_dir vt_tags vt_names
  set lib_dir $platform_dir/lib/NLDM
  define_corners {*}$corners
  foreach corner $corners {
    set suffix [dict get {slow SS typical TT fast FF} $corner]
    foreach tag $vt_tags {
      set vt [dict get $vt_names $tag]
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeregfile_64x64.lib
    read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    if {[info exists ::block_libs] && [dict exists $::block_libs $corner]} {
      read_liberty -corner $corner [dict get $::block_libs $corner]
    }
  }
}

# Set wire estimates
# Clock wires are estimated on M5, where the tree is routed, instead of the platform's average.
proc set_flow_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-01
}

# Read the block's constraints, which carry the derates and uncertainty
# A query that finds nothing is only a warning, and the command around it then
# constrains nothing. The queries are therefore read without -quiet, and any
# warning stops the run.
proc read_flow_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
  foreach command $queries {
    rename ::$command ::flow_quiet_$command
    proc ::$command {args} "::flow_quiet_$command {*}\[lsearch -all -inline -not -exact \$args -quiet\]"
  }
  set failed [catch {tee -variable messages [list read_sdc $sdc]} result]
  foreach command $queries {
    rename ::$command {}
    rename ::flow_quiet_$command ::$command
  }
  if {$failed} {
    error "constraints: $sdc failed to read: $result"
  }
  # A timing update inside the file, as the mean clock arrival needs, may be
  # the first of the session and print the fast library's missing XOR arcs
  # (STA-1122). Those concern the library, not the constraints.
  set messages [regsub -all -line {^.*STA-1122.*$} $messages {}]
  set warnings [regexp -all -line -nocase {^\W*(warning|error)} $messages]
  if {$warnings > 0} {
    error "constraints: reading $sdc gave warnings ($warnings)"
  }
  puts "constraints: $sdc read without warnings"

  # Take the top's derate off the partitions' timing views
  # A view's arcs already carry the partition's own derates, so derating them
  # again at the top added 5% to every clock-to-output arc (9 ps of hold at FF).
  if {[info exists ::block_libs]} {
    set views [get_lib_cells */$::partition_master]
    set_timing_derate -early -cell_delay 1.0 $views
    set_timing_derate -late -cell_delay 1.0 $views
    puts "constraints: [llength $views] partition views not derated again"
  }
}

# Check that every endpoint is timed
# check_setup prints nothing when all its checks pass. Timing is brought up to
# date first, so that only its own findings are caught.
proc check_timing_setup {} {
  report_worst_slack -max
  tee -variable findings {check_setup -verbose}

  # Pass the spare flops, whose clocks are tied low on purpose
  # check_setup lists their clock pins as unclocked. Any other pin under that
  # warning, or any other warning, still fails.
  set spares 0
  set kept {}
  set spare_list 0
  foreach line [split [string trim $findings] \n] {
    if {[regexp {^Warning: There are \d+ unclocked register/latch pins\.$} $line]} {
      set spare_list 1
      continue
    }
    if {$spare_list && [regexp {^\s+spare_\d+_flop/CLK$} $line]} {
      incr spares
      continue
    }
    set spare_list 0
    lappend kept $line
  }
  set findings [string trim [join $kept \n]]
  if {$findings ne ""} {
    puts $findings
    error "timing setup: constraints leave gaps, first: [lindex [split $findings \n] 0]"
  }
  puts "timing setup: every endpoint constrained, no unclocked register but $spares spare flop clock pins, no loop"
}

# Count a macro's signal pin shapes that miss the routing tracks of their layer
proc pins_off_track {inst} {
  set block [ord::get_db_block]
  set transform [$inst getTransform]
  set missed 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[lsearch {POWER GROUND} [$mterm getSigType]] >= 0} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $rect
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
          set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridY]}]
        } else {
          set center [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set tracks [expr {$grid eq "NULL" ? {} : [$grid getGridX]}]
        }
        if {[lsearch -integer -sorted $tracks $center] < 0} {
          incr missed
        }
      }
    }
  }
  return $missed
}

# Check macro placement
# Every macro is fixed, inside the core, on the manufacturing grid with its
# pins on the routing tracks, in one of the allowed orientations and clear of
# every other macro.
proc check_macros {orients} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[lsearch {FIRM FIXED LOCKED COVER} [$inst getPlacementStatus]] < 0} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name off the manufacturing grid"
    }
    set missed [pins_off_track $inst]
    if {$missed > 0} {
      lappend faults "$name has $missed pin shapes off the routing tracks"
    }
    if {[lsearch $orients [$inst getOrient]] < 0} {
      lappend faults "$name in [$inst getOrient], allowed $orients"
    }
    foreach other $boxes {
      lassign $other other_name other_box
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name $box]
  }
  if {[llength $boxes] == 0} {
    error "macros: no macro found"
  }
  if {[llength $faults] > 0} {
    puts [join $faults \n]
    error "macros: [llength $faults] faults, first: [lindex $faults 0]"
  }
  puts "macros: [llength $boxes] placed legally"
}

# Join supply pins, new cells included
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Check that every supply pin is on a supply net of its kind and that each
# supply net is one connected grid
proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ne "POWER" && $kind ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "supplies: [llength $open] supply pins off their net, first [lindex $open 0]"
  }
  set nets {}
  foreach net [$block getNets] {
    if {[lsearch {POWER GROUND} [$net getSigType]] >= 0} {
      lappend nets [$net getName]
    }
  }
  if {[llength $nets] == 0} {
    error "supplies: no supply net"
  }
  foreach name $nets {
    if {![check_power_grid -net $name]} {
      error "supplies: the grid of $name is not connected"
    }
  }
  puts "supplies: every supply pin connected, grids of [join $nets { and }] whole"
}

# Buffer the switching inputs that have no buffer of their own
# buffer_ports leaves out inputs held by case analysis, which still switch in
# the shift mode. An input that drives only buffers or delay cells, such as
# scan_en into its tree or a scan input into its delay line, is left alone,
# because one more buffer there would drive the tree's long top nets alone.
# The clocks are left alone too.
proc buffer_held_inputs {buffer_cell clock_ports} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [lsearch $clock_ports [$bterm getName]] >= 0} {
      continue
    }
    set others 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr others
      }
    }
    if {$others == 0} {
      continue
    }
    set name [regsub -all {\W} [$bterm getName] _]
    insert_buffer -buffer_cell $buffer_cell -net [$net getName] -buffer_name ${name}_input -net_name ${name}_input
    incr count
  }
  puts "port buffers: $count more inputs buffered"
}

# Keep the scan_en tree's buffers as sized
# scan_en is a constant in both modes' constraints, so its tree is untimed, and
# slew repair on the global routes swapped a buffer of it at the top for the
# weakest delay cell, which left nine scan-enable pins over the slew limit.
# Repair may still put new buffers onto its nets.
proc hold_scan_enable_tree {} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_en] getNet]]
  set count 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr count
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "scan_en tree: $count buffers kept as sized"
}

# Bar cells that have no scan twin or that crowd the pins
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*}
  unset_dont_use {HB*_ASAP7*}
}

# Save a stage for this tool and as DEF for the others
proc save_stage {name} {
  global results_dir
  write_db $results_dir/$name.odb
  write_def $results_dir/$name.def
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results_dir/$name.v
  puts "saved $results_dir/$name.odb, .def and .v"
}

# Load a saved stage with its libraries
proc load_stage {name {corners {slow fast}}} {
  global results_dir
  read_platform_libs $corners
  read_db $results_dir/$name.odb
  set_flow_rc
}

# Extract a routed stage's parasitics with the platform's rules
# The kit has one set of rules, so every corner reads the same SPEF.
proc extract_routed {spef corners} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Report setup at the slow corner and hold at the fast one
proc report_stage_timing {stage} {
  global results_dir
  set report_dir $results_dir/reports
  file mkdir $report_dir
  report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} \
    > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 > $report_dir/${stage}_hold.rpt
  report_design_area
  report_tns
  report_worst_slack -max
  report_worst_slack -min
}

# Give the port buffers the delay that hold asks of them
# An input budget's minimum of 0 leaves each port register short of its hold
# by up to 30 ps, which hold repair mends with a chain of small cells behind
# the port buffer. The port buffer itself becomes the next slower delay cell
# instead, one step at a time, while hold at FF is under the margin and setup
# at SS keeps its margin.
proc size_port_buffers_for_hold {delay_cells hold_margin setup_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set counts [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    set step [lsearch -exact $delay_cells [[$buffer getMaster] getName]]
    if {$step < 0 || [$buffer isDoNotTouch]} {
      continue
    }
    set output "[$buffer getName]/Y"
    while {$step + 1 < [llength $delay_cells] && [get_property [get_pins $output] slack_min] < $hold_margin} {
      set master [[$buffer getMaster] getName]
      $buffer swapMaster [$db findMaster [lindex $delay_cells [expr {$step + 1}]]]
      if {[get_property [get_pins $output] slack_max] < $setup_margin} {
        $buffer swapMaster [$db findMaster $master]
        break
      }
      incr step
    }
    dict incr counts [[$buffer getMaster] getName]
  }
  dict for {master count} $counts {
    puts "port buffers: $count inputs on $master"
  }
}

# Shorten the hold pads of paths that miss setup
# Hold repair and the port buffer steps pad a path for its register's clock as
# the tree stood before routing, and the routed tree can leave the pad too long
# for setup while hold has slack to give. Along each path under the setup
# margin, a hold cell or port buffer takes the next faster delay cell, one step
# at a time, while the path's setup at SS gains and its hold at FF keeps the
# margin. Returns the changed instances.
proc shorten_hold_pads {delay_cells setup_margin hold_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changed {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin] {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set inst [$block findInst [file dirname $name]]
      if {$inst eq "NULL" || ![regexp {^(hold|input)\d+$} [$inst getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set step [lsearch -exact $delay_cells [[$inst getMaster] getName]]
      while {$step > 0 && [get_property $end slack_max] < $setup_margin} {
        set master [[$inst getMaster] getName]
        set setup [get_property $end slack_max]
        $inst swapMaster [$db findMaster [lindex $delay_cells [expr {$step - 1}]]]
        if {[get_property $end slack_max] <= $setup || [get_property $end slack_min] < $hold_margin} {
          $inst swapMaster [$db findMaster $master]
          break
        }
        incr step -1
        if {[lsearch -exact $changed $inst] < 0} {
          lappend changed $inst
        }
      }
    }
  }
  foreach inst $changed {
    puts "hold pads: [$inst getName] now [[$inst getMaster] getName]"
  }
  return $changed
}

# Lengthen the hold pads of paths under the hold margin
# The same routed tree can leave a port path short of hold where setup has
# slack to give. Along each path under the hold margin, a hold cell or port
# buffer takes the next slower delay cell, one step at a time, while hold at FF
# gains and setup at SS keeps its margin. Returns the changed instances.
proc lengthen_hold_pads {delay_cells setup_margin hold_margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set changed {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -slack_max $hold_margin] {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      set inst [$block findInst [file dirname $name]]
      if {$inst eq "NULL" || ![regexp {^(hold|input)\d+$} [$inst getName]] || [$inst isDoNotTouch]} {
        continue
      }
      set step [lsearch -exact $delay_cells [[$inst getMaster] getName]]
      while {$step >= 0 && $step + 1 < [llength $delay_cells] && [get_property $end slack_min] < $hold_margin} {
        set master [[$inst getMaster] getName]
        set hold [get_property $end slack_min]
        $inst swapMaster [$db findMaster [lindex $delay_cells [expr {$step + 1}]]]
        if {[get_property $end slack_min] <= $hold || [get_property $end slack_max] < $setup_margin} {
          $inst swapMaster [$db findMaster $master]
          break
        }
        incr step
        if {[lsearch -exact $changed $inst] < 0} {
          lappend changed $inst
        }
      }
    }
  }
  foreach inst $changed {
    puts "hold pads: [$inst getName] now [[$inst getMaster] getName]"
  }
  return $changed
}

# Place spare cell groups evenly over a region
# Each group holds the cells of spare_cells and one tie cell that holds all
# their inputs low, the flop's clock and data among them, so that no spare
# loads the clock tree or floats. Outputs stay open. Groups go on a grid of
# group_count points over the region (in um), skipping points on a macro, its
# halo or a blockage, and are legalized, then fixed and kept as they are.
proc place_spare_groups {region group_count spare_cells tie_cell halo} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  lassign $region x_low y_low x_high y_high
  set width [expr {$x_high - $x_low}]
  set height [expr {$y_high - $y_low}]

  # Macro boxes with their halos, and blockages
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
        [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Find the finest even grid with enough free points
  # Points on keep-outs are dropped, so the grid grows until group_count
  # points are left.
  for {set points $group_count} {$points < 4 * $group_count} {incr points} {
    set columns [expr {max(1, round(sqrt($points * $width / $height)))}]
    set rows [expr {int(ceil($points / double($columns)))}]
    set free {}
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round(($x_low + ($column + 0.5) * $width / $columns) * $dbu)}]
        set y [expr {round(($y_low + ($row + 0.5) * $height / $rows) * $dbu)}]
        set blocked 0
        foreach box $keepouts {
          lassign $box left bottom right top
          if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            set blocked 1
          }
        }
        if {!$blocked} {
          lappend free [list $x $y]
        }
      }
    }
    if {[llength $free] >= $group_count} {
      break
    }
  }

  set groups 0
  set cells 0
  foreach point $free {
    lassign $point x y
    if {$groups >= $group_count} {
      break
    }

    # Create the group's tie cell and spares side by side
    set tie [odb::dbInst_create $block [$db findMaster $tie_cell] spare_${groups}_tie]
    set tie_net [odb::dbNet_create $block spare_${groups}_low]
    [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $tie_net
    set offset 0
    set members [list $tie]
    foreach {role master} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${groups}_$role]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
    foreach inst $members {
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      set offset [expr {$offset + [[$inst getMaster] getWidth]}]
      incr cells
    }
    incr groups
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $groups groups of [expr {[llength $spare_cells] / 2}] cells and a tie, $cells cells in all"
}

# Write the endpoints that hold repair will pad
# One line an endpoint under the margin at either corner, with its startpoint
# and slack in ps, so that the added hold cells can be traced to their cause.
proc write_hold_endpoints {stage margin} {
  global results_dir
  set report_dir $results_dir/reports
  file mkdir $report_dir
  set ends [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
  set output [open $report_dir/${stage}_hold_endpoints.tsv w]
  foreach path_end $ends {
    puts $output [format "%s\t%s\t%.2f" [get_full_name [get_property $path_end endpoint]] \
      [get_full_name [get_property $path_end startpoint]] [get_property $path_end slack]]
  }
  close $output
  puts "hold endpoints: [llength $ends] under $margin ps before repair, see $report_dir/${stage}_hold_endpoints.tsv"
}

# Measure a pin's clock arrival, midway between early and late
proc pin_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin]}
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "clock tree: no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

# Round a length up or down to a grid
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

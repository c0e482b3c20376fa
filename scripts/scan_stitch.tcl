# Scan chain stitching by location

# Needs scan_chains, a list of {clock_port scan_in_port scan_out_port}, from
# the block's settings, and placed scan flops.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_height [expr {[info exists scan_strip_height] ? $scan_strip_height : 5.0}]
set no_end_pattern [expr {[info exists scan_no_end_pattern] ? $scan_no_end_pattern : "*stage1_q*"}]

# Trace a clock pin back through buffers, inverters and clock gates to a port
# Remove a net that nothing reads, with its tie or buffer driver and so on back
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set upstream ""
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
    if {[string match BUF* $master]} {
      set upstream [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  if {$upstream ne "" && $upstream ne "NULL"} {
    remove_unloaded $upstream
  }
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return a net on an output pin, making one if it has none
proc output_net {iterm} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Sort scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  dict lappend domains $root $inst
}
dict for {root insts} $domains {
  puts "scan stitch: [llength $insts] flops on clock '$root'"
}

# Order a domain's flops along a serpentine of horizontal strips
proc serpentine {insts strip_height dbu} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set strip [expr {int($y / ($strip_height * $dbu))}]
    set along [expr {$strip % 2 == 0 ? $x : -$x}]
    lappend keyed [list $strip $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitch each domain's chains from equal consecutive pieces of its serpentine
set chain_report {}
set stitched 0
dict for {root insts} $domains {
  set chains {}
  foreach chain $scan_chains {
    if {[lindex $chain 0] eq $root} {
      lappend chains $chain
    }
  }
  if {[llength $chains] == 0} {
    error "scan stitch: no chain is set for the [llength $insts] flops on clock '$root'"
  }
  set ordered [serpentine $insts $strip_height $dbu]
  set total [llength $ordered]
  set count [llength $chains]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $chains $k] clock in_port out_port
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # Move a synchronizer's first stage away from the chain end
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match $no_end_pattern [[lindex $members $end] getName]]} {
      incr end -1
    }
    if {$end < [llength $members] - 1} {
      set moved [lindex $members $end]
      set members [lreplace $members $end $end]
      lappend members $moved
    }

    # Drive the first flop from the chain's input port
    set in_bterm [$block findBTerm $in_port]
    set out_bterm [$block findBTerm $out_port]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      error "scan stitch: no port $in_port or $out_port"
    }
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in_net_$k"]
      $in_bterm connect $in_net
    }
    set previous $in_net
    foreach inst $members {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [output_net [$inst findITerm QN]]
    }

    # Take the output port off its tie and onto the last flop
    # Synthesis may have put a port buffer between the tie and the port, so the
    # whole unloaded chain back to the tie goes. A net left with the port's old
    # name would otherwise stand beside the port as a second driver.
    set old_net [$out_bterm getNet]
    if {$old_net ne "NULL"} {
      $out_bterm disconnect
      remove_unloaded $old_net
    }
    $out_bterm connect $previous
    incr stitched [llength $members]
    lappend chain_report [format "%s %s -> %s: %d flops" $root $in_port $out_port [llength $members]]
  }
}
foreach line $chain_report {
  puts "scan stitch: $line"
}
puts "scan stitch: $stitched flops in [llength $chain_report] chains"

# Build a buffer tree on scan_en by location
# Leaves drive at most scan_leaf_fanout pins in a bin, and each level above
# groups the buffers below it the same way until one net from the port remains.
# A buffer above the leaves drives buffers spread over up to half the block,
# and routing has left such a net over the slew limit, so it is a stronger cell.
set leaf_fanout [expr {[info exists scan_leaf_fanout] ? $scan_leaf_fanout : 24}]
set branch_fanout [expr {[info exists scan_branch_fanout] ? $scan_branch_fanout : 12}]
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set branch_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set enable_net [[$block findBTerm scan_en] getNet]
$enable_net setDoNotTouch 0

proc location_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cluster_by_location {iterms size} {
  set keyed {}
  foreach iterm $iterms {
    lassign [location_of $iterm] x y
    lappend keyed [list $x $y $iterm]
  }
  set columns [expr {max(1, int(ceil(sqrt(double([llength $iterms]) / $size))))}]
  set by_x [lsort -integer -index 0 $keyed]
  set per_column [expr {int(ceil(double([llength $by_x]) / $columns))}]
  set clusters {}
  for {set c 0} {$c < [llength $by_x]} {incr c $per_column} {
    set column [lsort -integer -index 1 [lrange $by_x $c [expr {$c + $per_column - 1}]]]
    for {set i 0} {$i < [llength $column]} {incr i $size} {
      lappend clusters [lmap item [lrange $column $i [expr {$i + $size - 1}]] {lindex $item 2}]
    }
  }
  return $clusters
}

# The net must still reach its pins directly
set sinks {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    if {[regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      error "scan stitch: scan_en is already buffered at [[$iterm getInst] getName]"
    }
    lappend sinks $iterm
  }
}
set level 0
set fanout $leaf_fanout
set buffer_count 0
while {[llength $sinks] > $branch_fanout} {
  set next_sinks {}
  set index 0
  foreach cluster [cluster_by_location $sinks $fanout] {
    set name "scan_en_buffer_${level}_$index"
    set buffer [odb::dbInst_create $block [expr {$level == 0 ? $leaf_master : $branch_master}] $name]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
    set sum_x 0
    set sum_y 0
    foreach iterm $cluster {
      lassign [location_of $iterm] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    lappend next_sinks [$buffer findITerm A]
    incr index
    incr buffer_count
  }
  set sinks $next_sinks
  set fanout $branch_fanout
  incr level
}
# Leave the tree to repair
# Its upper nets span the block, and repair must buffer them to keep the slew
# limit, which the shift mode times.
puts "scan stitch: scan_en tree of $buffer_count buffers in $level levels"

# Delay each chain's scan input
# The scan input budget counts from the mean clock arrival, so the first flop
# of a chain sees its clock later than the data by the clock path's derate.
# The flow times only the functional mode, where scan_in is held, and hold
# repair never sees this path, so a fixed delay line is put in front of it.
# A port buffer at the port drives the wire to the line, which stands at the
# chain's first flop. Without it the port saw that wire across the block (31
# fF at a partition's scan_in, which the level above must drive), and
# buffer_ports leaves out inputs held by case analysis.
set delay_count [expr {[info exists scan_delay_count] ? $scan_delay_count : 0}]
if {$delay_count > 0} {
  set delay_master [[ord::get_db] findMaster $scan_delay_cell]
  if {$delay_master eq "NULL"} {
    error "scan stitch: no cell $scan_delay_cell"
  }
  set delay_cells {}
  foreach chain $scan_chains {
    set in_bterm [$block findBTerm [lindex $chain 1]]
    set port_net [$in_bterm getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [location_of [lindex $loads 0]] x y
    set port_name [regsub -all {\W} [$in_bterm getName] _]
    set port_box [$in_bterm getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] ${port_name}_input]
    set buffered [odb::dbNet_create $block ${port_name}_input_net]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $buffered
    $buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] \
      [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set previous $buffered

    # Repeat the wire to a distant chain start
    # Repair leaves this net alone, because scan_in is a constant in the
    # functional constraints, and across the partition (170 um) it reached
    # 0.33 ns of slew at SS even from a BUFx4f.
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double([$block getDbUnitsPerMicron])}]
    set repeaters [expr {max(0, int(ceil($distance / $scan_repeater_spacing)) - 1)}]
    for {set i 1} {$i <= $repeaters} {incr i} {
      set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] ${port_name}_repeat_$i]
      set repeated [odb::dbNet_create $block ${port_name}_repeat_${i}_net]
      [$repeater findITerm A] connect $previous
      [$repeater findITerm Y] connect $repeated
      $repeater setLocation [expr {$port_x + ($x - $port_x) * $i / ($repeaters + 1)}] \
        [expr {$port_y + ($y - $port_y) * $i / ($repeaters + 1)}]
      $repeater setPlacementStatus PLACED
      set previous $repeated
    }
    for {set i 0} {$i < $delay_count} {incr i} {
      set name "[regsub -all {\W} [$in_bterm getName] _]delay_$i"
      set cell [odb::dbInst_create $block $delay_master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$cell findITerm A] connect $previous
      [$cell findITerm Y] connect $net
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend delay_cells $name
      set previous $net
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $previous
    }
  }

  # Keep repair from removing the delay cells, which it sees as buffers
  set_dont_touch [get_cells $delay_cells]
  puts "scan stitch: [llength $scan_chains] scan inputs behind a $scan_port_buffer and $delay_count $scan_delay_cell each"
}

# Scan flop swap

set block [ord::get_db_block]

# Find or make the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# Replace each positive-edge QN flop by the scan flop of its threshold flavor
# SDFHx1 has the same QN output, so only SE and SI are new. SI stays open until
# the chains are stitched after global placement.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master_name -> flavor]} {
    set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable_net
    incr swapped
  } elseif {[$inst isCore] && [[$inst getMaster] isSequential] && ![string match SDFH* $master_name] \
              && ![string match ICG* $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
  }
}

# Stop on flops that have no scan twin
if {[llength $refused] > 0} {
  error "scan swap: [llength $refused] flops without a scan twin, first [lindex $refused 0]"
}
puts "scan swap: $swapped flops now SDFHx1"

# Final netlist for simulation

set layout $::env(FINAL_LAYOUT)
set netlist $::env(FINAL_NETLIST)

# Read the routed layout
read_db $layout
set block [ord::get_db_block]

# Collect the fill, tap and decap masters
# They have no logic model, and the flow writes its netlists with the fillers in.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      dict set physical [$master getName] 1
    }
  }
}

# Count the instances left out
set total 0
set removed 0
foreach inst [$block getInsts] {
  incr total
  if {[dict exists $physical [[$inst getMaster] getName]]} {
    incr removed
  }
}
puts "final netlist: [expr {$total - $removed}] of $total instances kept, $removed fill, tap and decap cells left out"

# Write the netlist without them
file mkdir [file dirname $netlist]
write_verilog -remove_cells [dict keys $physical] $netlist
puts "final netlist: wrote $netlist"

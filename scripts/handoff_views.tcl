# Abstract and timing views of a level for the hand-off

source flow/common.tcl
source flow/$::env(HANDOFF_DESIGN)/setup.tcl
set corner $::env(HANDOFF_CORNER)
set folder $::env(HANDOFF_FOLDER)

# Give the top the partition's typical view too
if {[info exists block_libs]} {
  dict set block_libs typical $partition_dir/wdb_chan_typical.lib
}

# Load one corner per session
# With several corners loaded the fast view would take the slow delays.
load_stage 6_final $corner
read_spef -corner $corner $results_dir/6_final.spef
set ::clock_tree_built 1

# Bring timing up to date before the constraints
# The first update prints the models' own warnings, which concern the
# libraries and would fail the strict read of the constraints.
worst_slack -max

# Read the constraints without the port drivers
# A timing view counts an input's driving cell into every arc from that port,
# the clock's included.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
read_flow_constraints
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell

# Write the timing view of this corner
set library $folder/${design}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner $library
puts "views: wrote $library from the func constraints"

# Write the abstract once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/$design.lef
  puts "views: wrote $folder/$design.lef"
}

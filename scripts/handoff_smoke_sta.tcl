# Hand-off views of the top opened afresh in the timer

set folder $::env(HANDOFF_FOLDER)
set design $::env(HANDOFF_DESIGN)
set partition $::env(HANDOFF_PARTITION)

# Read the kit's cells, the partition's view and the block's own
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_liberty $partition/wdb_chan_slow.lib
foreach corner {slow typical fast} {
  read_liberty $folder/${design}_$corner.lib
}
set cells [get_lib_cells */$design]
if {[llength $cells] != 3} {
  error "smoke: [llength $cells] Liberty cells named $design, one a corner expected"
}

# Link the netlist and time it with its parasitics and constraints
read_verilog $folder/$design.v
link_design $design
read_spef $folder/${design}_slow.spef
read_sdc $folder/$design.func.sdc
report_checks -path_delay min_max
report_worst_slack -max
report_worst_slack -min
puts "smoke: $design linked and timed in the timer"

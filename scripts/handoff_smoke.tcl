# Hand-off views of the top opened afresh

set folder $::env(HANDOFF_FOLDER)
set design $::env(HANDOFF_DESIGN)
set partition $::env(HANDOFF_PARTITION)
set_thread_count $::env(FLOW_THREADS)

# Read the kit's cells, the partition's views and the block's own
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_lef $partition/wdb_chan.lef
read_lef $folder/$design.lef
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_liberty $partition/wdb_chan_slow.lib
foreach corner {slow typical fast} {
  read_liberty $folder/${design}_$corner.lib
}

# Check that the block's own views describe it
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "smoke: $folder/$design.lef has no macro $design"
}
set cells [get_lib_cells */$design]
if {[llength $cells] != 3} {
  error "smoke: [llength $cells] Liberty cells named $design, one a corner expected"
}
puts "smoke: $design is a [expr {[$master getWidth] / 1000.0}] by [expr {[$master getHeight] / 1000.0}] um\
  block with [llength [$master getMTerms]] pins and a Liberty cell at each corner"

# Link the netlist with the partitions as blocks and time it unplaced
read_verilog $folder/$design.v
link_design $design
report_design_area
read_sdc $folder/$design.func.sdc
report_checks -path_delay min_max
puts "smoke: $design linked and timed in the layout tool"

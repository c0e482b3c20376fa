# Channel partition fill and final views

source [file dirname [info script]]/../common.tcl
source [file dirname [info script]]/setup.tcl
load_stage 5_3_eco

# Read the router's violation count
# A missing count means the check could not run, which fails the stage.
set input [open $results_dir/5_3_eco.violations]
set violations [string trim [read $input]]
close $input
if {![string is integer -strict $violations]} {
  error "final: no router violation count from the timing change"
}
puts "final: $violations router violations"

# Fill every gap in the rows
# Only the plain fillers are used, because the decap cells carry M1 shapes
# that the routed pin stubs can come too close to.
filler_placement $filler_cells
connect_supplies
check_placement

# Save before extraction, which drops the router's patches
save_stage 6_final

# Time the extracted layout at each corner
extract_routed $results_dir/6_final.spef {slow fast}
set ::clock_tree_built 1
read_flow_constraints
report_clock_skew
report_stage_timing 6_final
puts "final: saved 6_final with its fill"

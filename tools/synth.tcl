# Synthesis with gatesyn for ASAP7

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir
puts "synth: $top with $::env(SYNTH_SDC) into $out_dir"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow libraries
# The first library sets the units (ps, fF), so the SRAM views, which are in
# ns and pF, must come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Read the abstracts for wire and area estimates
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef
flow_source $platform_dir/setRC.tcl

# Bar cells without a scan twin, latches and weak cells
# Layout swaps every flop for an SDFH scan flop, so only the RVT QN flops are
# left. Clock gates come from the RTL alone.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF*
    DFFHQN*_ASAP7_75t_L DFFHQN*_ASAP7_75t_SL
}

# Keep registers by name and polarity
# The equivalence and RTL checks pair flops by name, and the scan swap needs a
# flop for every register, constant ones included. Choices whose select is still
# unknown after reset are built so that a four-state simulation of the netlist
# shows no x where the RTL has a value.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

# Group cells by module for the counts
# Only the counting run does this: modules that repeat are then built once for
# all their places, which costs the layout netlist some speed.
if {$::env(SYNTH_KEEP_UNITS) eq "1"} {
    set_keep_hierarchy -all -across
}

# Read the design
set_reset_inputs $::env(SYNTH_RESETS)
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)
foreach box $::env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $box
}

# Read the constraints
# Port budgets count from the mean clock arrival at the registers, so the clock
# is taken as ideal at the registers instead of from an estimated tree.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_clock_latency 0 [all_clocks]

# Build at the level's effort
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths $out_dir/synth.v
write_register_record -flat $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 50 -digits 1 > $out_dir/paths.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_self_check > $out_dir/self_check.txt
puts "synth: wrote $out_dir/synth.v"

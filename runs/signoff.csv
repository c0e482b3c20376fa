name,figure,value
opuwo_wdb,bench_channel_drain_gbps,32
opuwo_wdb,bench_ingress_gbps,128
opuwo_wdb,bench_ingress_latency_ch0_cycles,5
opuwo_wdb,bench_ingress_latency_ch1_cycles,4
opuwo_wdb,bench_ingress_latency_ch2_cycles,4
opuwo_wdb,bench_ingress_latency_ch3_cycles,5
opuwo_wdb,bench_ingress_latency_cycles,5
opuwo_wdb,bench_launch_latency_cycles,5
opuwo_wdb,cell_area_um2,4740.96
opuwo_wdb,core_area_um2,70029
opuwo_wdb,die_area_um2,71640.7
opuwo_wdb,excepted_endpoints,672
opuwo_wdb,exceptions,10
opuwo_wdb,hold_slack_ns,0.007354
opuwo_wdb,max_delays_ns,1
opuwo_wdb,period_ns,1
opuwo_wdb,power_mw,365.306
opuwo_wdb,setup_slack_ns,0.085393
opuwo_wdb,synth_cells,21889
opuwo_wdb,timed_endpoints,36200
opuwo_wdb,wire_length_um,304072
opuwo_wdb_eco,bench_channel_drain_gbps,32
opuwo_wdb_eco,bench_ingress_gbps,128
opuwo_wdb_eco,bench_ingress_latency_ch0_cycles,5
opuwo_wdb_eco,bench_ingress_latency_ch1_cycles,4
opuwo_wdb_eco,bench_ingress_latency_ch2_cycles,4
opuwo_wdb_eco,bench_ingress_latency_ch3_cycles,5
opuwo_wdb_eco,bench_ingress_latency_cycles,5
opuwo_wdb_eco,bench_launch_latency_cycles,5
opuwo_wdb_eco,cell_area_um2,4909.32
opuwo_wdb_eco,core_area_um2,70029
opuwo_wdb_eco,die_area_um2,71640.7
opuwo_wdb_eco,excepted_endpoints,672
opuwo_wdb_eco,exceptions,10
opuwo_wdb_eco,hold_slack_ns,0.00963
opuwo_wdb_eco,max_delays_ns,1
opuwo_wdb_eco,period_ns,1
opuwo_wdb_eco,power_mw,368.437
opuwo_wdb_eco,setup_slack_ns,0.097193
opuwo_wdb_eco,synth_cells,21915
opuwo_wdb_eco,timed_endpoints,36200
opuwo_wdb_eco,wire_length_um,309276
opuwo_wdb_metal,bench_channel_drain_gbps,32
opuwo_wdb_metal,bench_ingress_gbps,128
opuwo_wdb_metal,bench_ingress_latency_ch0_cycles,5
opuwo_wdb_metal,bench_ingress_latency_ch1_cycles,4
opuwo_wdb_metal,bench_ingress_latency_ch2_cycles,4
opuwo_wdb_metal,bench_ingress_latency_ch3_cycles,5
opuwo_wdb_metal,bench_ingress_latency_cycles,5
opuwo_wdb_metal,bench_launch_latency_cycles,5
opuwo_wdb_metal,cell_area_um2,4634.36
opuwo_wdb_metal,core_area_um2,70029
opuwo_wdb_metal,die_area_um2,71640.7
opuwo_wdb_metal,excepted_endpoints,672
opuwo_wdb_metal,exceptions,10
opuwo_wdb_metal,frozen_cells_added,0
opuwo_wdb_metal,frozen_cells_moved,0
opuwo_wdb_metal,frozen_cells_removed,0
opuwo_wdb_metal,frozen_cells_resized,0
opuwo_wdb_metal,frozen_nets_rerouted,7
opuwo_wdb_metal,hold_slack_ns,0.007956
opuwo_wdb_metal,max_delays_ns,1
opuwo_wdb_metal,period_ns,1
opuwo_wdb_metal,power_mw,366.447
opuwo_wdb_metal,setup_slack_ns,0.074858
opuwo_wdb_metal,synth_cells,21889
opuwo_wdb_metal,timed_endpoints,36200
opuwo_wdb_metal,wire_length_um,303726
wdb_chan,bench_channel_drain_gbps,32
wdb_chan,bench_ingress_gbps,128
wdb_chan,bench_ingress_latency_ch0_cycles,5
wdb_chan,bench_ingress_latency_ch1_cycles,4
wdb_chan,bench_ingress_latency_ch2_cycles,4
wdb_chan,bench_ingress_latency_ch3_cycles,5
wdb_chan,bench_ingress_latency_cycles,5
wdb_chan,bench_launch_latency_cycles,5
wdb_chan,cell_area_um2,5121.5
wdb_chan,core_area_um2,12921.8
wdb_chan,die_area_um2,13419.7
wdb_chan,excepted_endpoints,8
wdb_chan,exceptions,4
wdb_chan,hold_slack_ns,0.008593
wdb_chan,period_ns,1
wdb_chan,power_mw,86.8157
wdb_chan,setup_slack_ns,0.018946
wdb_chan,synth_cells,26120
wdb_chan,timed_endpoints,31796
wdb_chan,wire_length_um,395923
wdb_chan_eco,bench_channel_drain_gbps,32
wdb_chan_eco,bench_ingress_gbps,128
wdb_chan_eco,bench_ingress_latency_ch0_cycles,5
wdb_chan_eco,bench_ingress_latency_ch1_cycles,4
wdb_chan_eco,bench_ingress_latency_ch2_cycles,4
wdb_chan_eco,bench_ingress_latency_ch3_cycles,5
wdb_chan_eco,bench_ingress_latency_cycles,5
wdb_chan_eco,bench_launch_latency_cycles,5
wdb_chan_eco,cell_area_um2,5324.53
wdb_chan_eco,core_area_um2,12921.8
wdb_chan_eco,die_area_um2,13419.7
wdb_chan_eco,excepted_endpoints,8
wdb_chan_eco,exceptions,4
wdb_chan_eco,hold_slack_ns,0.010019
wdb_chan_eco,period_ns,1
wdb_chan_eco,power_mw,87.3885
wdb_chan_eco,setup_slack_ns,0.012144
wdb_chan_eco,synth_cells,27399
wdb_chan_eco,timed_endpoints,31544
wdb_chan_eco,wire_length_um,398907
wdb_chan_metal,bench_channel_drain_gbps,32
wdb_chan_metal,bench_ingress_gbps,128
wdb_chan_metal,bench_ingress_latency_ch0_cycles,5
wdb_chan_metal,bench_ingress_latency_ch1_cycles,4
wdb_chan_metal,bench_ingress_latency_ch2_cycles,4
wdb_chan_metal,bench_ingress_latency_ch3_cycles,5
wdb_chan_metal,bench_ingress_latency_cycles,5
wdb_chan_metal,bench_launch_latency_cycles,5
wdb_chan_metal,cell_area_um2,5206.37
wdb_chan_metal,core_area_um2,12921.8
wdb_chan_metal,die_area_um2,13419.7
wdb_chan_metal,excepted_endpoints,8
wdb_chan_metal,exceptions,4
wdb_chan_metal,frozen_cells_added,0
wdb_chan_metal,frozen_cells_moved,0
wdb_chan_metal,frozen_cells_removed,0
wdb_chan_metal,frozen_cells_resized,0
wdb_chan_metal,frozen_nets_rerouted,3
wdb_chan_metal,hold_slack_ns,0.006811
wdb_chan_metal,period_ns,1
wdb_chan_metal,power_mw,87.1044
wdb_chan_metal,setup_slack_ns,0.014332
wdb_chan_metal,synth_cells,27554
wdb_chan_metal,timed_endpoints,31544
wdb_chan_metal,wire_length_um,385265

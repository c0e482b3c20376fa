# Clock-domain crossings and raw resets

# Bound the crossings between clk and apb_pclk
# Every such path ends at the first stage of a wdb_sync2 or at a register that
# loads held data only once a synchronized request or acknowledge has arrived,
# as the crossings check of sign-off proves. One core period is less than the
# two edges that any qualifier takes, so held data has settled when it is loaded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Bound the raw resets
# rst_n and apb_presetn are asynchronous at the ports and reach only the first
# stage of a wdb_reset_sync in their own domain (the reset scheme of the
# crossings check), so they get the same bound and no hold check. The zero
# input delay only names each reset's domain, so that its path is timed at all.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock apb_pclk [get_ports apb_presetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

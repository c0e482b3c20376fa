# Channel partition, scan shift mode

# Create the shift clock
create_clock -name clk -period 10000 [get_ports clk]

# Hold scan_en high
# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

# Budget every port at 4.5 ns
# The top gives its ports 4 ns of the 10 ns shift period, and its worst path to
# or from a far partition adds 287 ps with derate and skew.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports scan_en]]
set_input_delay {*}$outside -min 0 $inputs
set_input_delay {*}$outside -max 4500 $inputs
set_output_delay {*}$outside -min 0 [delete_from_list [all_outputs] [get_ports ft_out_*]]
set_output_delay {*}$outside -max 4500 [all_outputs]

# Let the link and alert inputs come 30 ps early
# As in the func mode.
set_input_delay {*}$outside -min -30 [get_ports {cs_offer_ready cs_launch_* phy_alert}]

# Give scan_in 5 ns
# The far partitions' chain starts cross the near partition from the scan
# ports beside the spine, on wires that the top's functional repair does not
# time. The top keeps the buffers on those wires as placement left them, so
# the minimum is 0 as for the other ports.
set_input_delay {*}$outside -max 5000 [get_ports scan_in]

# Give scan_out 4.85 ns
# The far partitions' chain ends cross the near partition the same way.
set_output_delay {*}$outside -max 4850 [get_ports scan_out]

# Hold the offer, the write bus and the events past the mean clock edge
# As in the func mode, for the top's short paths to its ports and registers.
set_output_delay {*}$outside -min -20 [get_ports {cs_offer_valid cs_offer}]
set_output_delay {*}$outside -min -20 [get_ports phy_wrdata*]
set_output_delay {*}$outside -min -30 [get_ports evt_*]

# Feedthrough to the far partition
# As in functional mode, no bit may change until 30 ps after the mean.
set_output_delay {*}$outside -min -30 [get_ports ft_out_*]

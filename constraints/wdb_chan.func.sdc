# Channel partition, functional mode

# Create the core clock
create_clock -name clk -period 1000 [get_ports clk]

# Hold scan_en low
# Functional mode keeps every scan mux and clock-gate test enable off.
set_case_analysis 0 [get_ports scan_en]

# Hold scan_in low
# With scan_en at 0 every scan flop takes D and ignores SI, so no value at
# scan_in can reach a register. Shift mode times these ports.
set_case_analysis 0 [get_ports scan_in]

source constraints/environment.sdc

# Budgets count from the mean clock arrival at the partition's registers. Each
# covers the top's worst delay over the four placements (near or far, R0 or MY)
# of two top layouts with 20 ps to spare, as derived in Opuwo-WDB partition
# port budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core reset
# Far partitions get it over the near one, through a spine register, three
# buffers and 249 um of wire.
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 450 [get_ports rst_n]

# Configuration
# Each input goes straight to a register of the partition, which keeps over
# 100 ps of its share, so the top gets 620 ps for the far partitions' long
# buffered wires.
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_input_delay {*}$outside -max 620 [get_ports cfg_*]

# Lines from the crossbar or the near partition
# Near partitions get them from the spine in 215 ps, far ones from the near
# partition's ft_out across the channel in 1000 - 500 - 30 + 2 + 30 = 502 ps.
set write_path [get_ports {in_valid in_addr in_data in_be ft_in_*}]
set_input_delay {*}$outside -min 0 $write_path
set_input_delay {*}$outside -max 600 $write_path

# Feedthrough to the far partition
# No bit may change until 30 ps after the mean clock arrival, so that a far
# partition whose clock comes up to 30 ps later still holds its in_* registers.
# The flop's own clock-to-output delay at FF (42 ps) covers that.
set_output_delay {*}$outside -min -30 [get_ports ft_out_*]
set_output_delay {*}$outside -max 500 [get_ports ft_out_*]

# Credits and events to the spine
# Far partitions send them over the near one to the spine, where the credits
# pass a sum of full adders. Both leave registers of the partition, so the top
# gets 560 and 790 ps. The events are held 30 ps past the mean clock edge,
# because the spine's registers can be clocked up to 16 ps after the
# partitions' at SS and the event counters sit right behind the spine's edge.
set_output_delay {*}$outside -min -30 [get_ports evt_*]
set_output_delay {*}$outside -max 560 [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports in_credit]
set_output_delay {*}$outside -max 790 [get_ports in_credit]

# Command-scheduler link
# The top's 500 ps, a port buffer with 20 um of the north strip, derate and
# the difference of the mean clock arrivals. cs_offer_ready feeds logic and
# gets 615 ps, the launch inputs and the offer, which meet registers, 700 and
# 750. The inputs' minimum of -30 ps covers a partition clocked up to 30 ps
# after the top at FF, as the alert's does. The offer is held 20 ps past the
# mean clock edge, for the top's short paths to its ports.
set_input_delay {*}$outside -min -30 [get_ports cs_offer_ready]
set_input_delay {*}$outside -max 615 [get_ports cs_offer_ready]
set_input_delay {*}$outside -min -30 [get_ports cs_launch_*]
set_input_delay {*}$outside -max 700 [get_ports cs_launch_*]
set link_outputs [get_ports {cs_offer_valid cs_offer}]
set_output_delay {*}$outside -min -20 $link_outputs
set_output_delay {*}$outside -max 750 $link_outputs

# PHY write bus and alert
# The top's 400 ps and the same port buffers. The alert goes straight to the
# alert register and gets 600 ps, the write bus 620. The bus is held 20 ps
# past the mean clock edge, as the offer is.
set_input_delay {*}$outside -min -30 [get_ports phy_alert]
set_input_delay {*}$outside -max 600 [get_ports phy_alert]
set_output_delay {*}$outside -min -20 [get_ports phy_wrdata*]
set_output_delay {*}$outside -max 620 [get_ports phy_wrdata*]

# Cut scan_out
# The delay marks the port as constrained. The paths from the last flop of
# each chain exist once layout stitches the chains.
set_output_delay {*}$outside 0 [get_ports scan_out]
# scan_out is defined only while scan_en is high (Opuwo-WDB interface,
# top-level ports), so the tester reads it only in shift mode, where wdb_chan.shift.sdc
# times it.
set_false_path -to [get_ports scan_out]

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
# covers the top's worst delay over the four placements (near or far, R0 or MY),
# 5% derate and 30 ps between the top's and the partition's mean clock arrival,
# as derived in Opuwo-WDB partition port budgets.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core reset
# Far partitions get it over the near one: a spine register, three buffers
# and 249 um of wire take 308 ps, and 353 with derate and skew. Flat timing of
# the routed top found 431 ps, so it gets 450.
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max 450 [get_ports rst_n]

# Configuration
# The wires to the far partitions took up to 369 ps in the routed top, partly
# on delay cells of the hold repair. Each input goes straight to a register of
# the partition, so the budget leaves the top 550 ps.
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_input_delay {*}$outside -max 550 [get_ports cfg_*]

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
# Far partitions send them over the near one to the spine: two buffers and
# 244 um of wire take 189 ps, the event register and setup 63. The routed top
# took up to 418 ps for the events and 672 ps for the credits, whose sum is a
# chain of full adders, and flat timing of a later top 515 ps for the events.
# Both leave registers of the partition, which need under 170 ps, so the top
# gets 540 and 750 ps.
set_output_delay {*}$outside -min 0 [get_ports evt_*]
set_output_delay {*}$outside -max 540 [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports in_credit]
set_output_delay {*}$outside -max 750 [get_ports in_credit]

# Command-scheduler link
# The top's 500 ps, a port buffer with 20 um of the north strip (48 in, 56 out),
# derate and skew, so 580 in and 589 out. The routed top's hold repair added up
# to three delay cells on these wires (647 ps in, 642 out), which the launch
# and offer registers absorb, and flat timing of a later top found 725 ps out.
# cs_offer_ready feeds logic and keeps 600 ps. Its
# minimum of -20 ps covers the partition's clock arriving up to 12.5 ps after
# the top's at FF, and up to 17 ps at SS in flat timing of a later top, which
# the launch inputs and the alert also need.
set_input_delay {*}$outside -min -20 [get_ports cs_offer_ready]
set_input_delay {*}$outside -max 600 [get_ports cs_offer_ready]
set_input_delay {*}$outside -min -20 [get_ports cs_launch_*]
set_input_delay {*}$outside -max 700 [get_ports cs_launch_*]
set link_outputs [get_ports {cs_offer_valid cs_offer}]
set_output_delay {*}$outside -min 0 $link_outputs
set_output_delay {*}$outside -max 750 $link_outputs

# PHY write bus and alert
# The top's 400 ps and the same port buffers, so 480 in and 489 out. The alert
# goes straight to the alert register and leaves room for the routed top's
# hold cells (537 ps), so it gets 600. Flat timing found 596 ps out of the
# east near partition, whose PHY wires cross the spine's hold cells, so the
# write bus gets 620.
set_input_delay {*}$outside -min -20 [get_ports phy_alert]
set_input_delay {*}$outside -max 600 [get_ports phy_alert]
set_output_delay {*}$outside -min 0 [get_ports phy_wrdata*]
set_output_delay {*}$outside -max 620 [get_ports phy_wrdata*]

# Cut scan_out
# The delay marks the port as constrained. The paths from the last flop of
# each chain exist once layout stitches the chains.
set_output_delay {*}$outside 0 [get_ports scan_out]
# scan_out is defined only while scan_en is high (Opuwo-WDB interface,
# top-level ports), so the tester reads it only in shift mode, where wdb_chan.shift.sdc
# times it.
set_false_path -to [get_ports scan_out]

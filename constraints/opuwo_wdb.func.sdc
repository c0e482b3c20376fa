# Opuwo-WDB top, functional mode

# Create the core and APB clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# Hold scan_en low
# Functional mode keeps every scan mux and clock-gate test enable off.
set_case_analysis 0 [get_ports scan_en]

# Hold scan_in low
# With scan_en at 0 every scan flop takes D and ignores SI, so no value at
# scan_in can reach a register. Shift mode times these ports.
set_case_analysis 0 [get_ports scan_in]

source constraints/environment.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# Network ports
# nwN_ready takes the network's input budget as its output budget.
set network_inputs [get_ports {nw*_valid nw*_data nw*_be nw*_addr}]
set_input_delay {*}$core_outside -min 0 $network_inputs
set_input_delay {*}$core_outside -max 450 $network_inputs
set_output_delay {*}$core_outside -min 0 [get_ports nw*_ready]
set_output_delay {*}$core_outside -max 450 [get_ports nw*_ready]

# Command-scheduler links
set link_inputs [get_ports {cs*_offer_ready cs*_launch_*}]
set_input_delay {*}$core_outside -min 0 $link_inputs
set_input_delay {*}$core_outside -max 500 $link_inputs
set link_outputs [get_ports {cs*_offer_valid cs*_offer}]
set_output_delay {*}$core_outside -min 0 $link_outputs
set_output_delay {*}$core_outside -max 500 $link_outputs

# PHY write buses and alerts
set_input_delay {*}$core_outside -min 0 [get_ports phy*_alert]
set_input_delay {*}$core_outside -max 400 [get_ports phy*_alert]
set_output_delay {*}$core_outside -min 0 [get_ports phy*_wrdata*]
set_output_delay {*}$core_outside -max 400 [get_ports phy*_wrdata*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata}]
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs

# Cut scan_out
# The delay marks the port as constrained. The paths from the last flop of
# each chain exist once layout stitches the chains.
set_output_delay {*}$core_outside 0 [get_ports scan_out]
# scan_out is defined only while scan_en is high (Opuwo-WDB interface,
# top-level ports), so the tester reads it only in shift mode, where opuwo_wdb.shift.sdc
# times it.
set_false_path -to [get_ports scan_out]

source constraints/opuwo_wdb.async.sdc

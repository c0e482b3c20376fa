# Opuwo-WDB top, scan shift mode

# Create the shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

# Hold scan_en high
# Shift mode selects the scan input of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_pclk]

# APB ports and the two APB-domain chains
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata scan_in[38] scan_in[39]}]
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set apb_outputs [get_ports {apb_prdata apb_pready apb_pslverr scan_out[38] scan_out[39]}]
set_output_delay {*}$apb_outside -min 0 $apb_outputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs

# Every other port on clk
set fixed [get_ports {clk apb_pclk rst_n apb_presetn scan_en}]
set core_inputs [delete_from_list [all_inputs] [concat $fixed $apb_inputs]]
set_input_delay {*}$core_outside -min 0 $core_inputs
set_input_delay {*}$core_outside -max 4000 $core_inputs
set core_outputs [delete_from_list [all_outputs] $apb_outputs]
set_output_delay {*}$core_outside -min 0 $core_outputs
set_output_delay {*}$core_outside -max 4000 $core_outputs

source constraints/opuwo_wdb.async.sdc

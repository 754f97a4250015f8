# Scan ports in the functional mode

# The mission has no at-speed capture: the tester shifts and captures at 100 MHz. So scan_en is held
# at 0 here, and the shift mode times it where it switches.
set_case_analysis 0 [get_ports scan_en]

# Chains 0 to 6 hold core_clk flops and chain 7 the pclk flops, so each end is timed on its own clock.
set_input_delay {*}$core_clk_outside -max 555 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clk_outside -min 0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$pclk_outside -max 555 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[7]}]

set_output_delay {*}$core_clk_outside -max 500 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clk_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$pclk_outside -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[7]}]

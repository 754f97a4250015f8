# Flush, invalidation, context and reset from the core

set_input_delay {*}$core_clk_outside -max 555 [get_ports {fl_* inv_valid inv_by_asid inv_vpn* inv_asid* ctx_root_ppn* core_rst_n}]
set_input_delay {*}$core_clk_outside -min 0 [get_ports {fl_* inv_valid inv_by_asid inv_vpn* inv_asid* ctx_root_ppn* core_rst_n}]

set_output_delay {*}$core_clk_outside -max 500 [get_ports {inv_ready inv_done ctx_idle}]
set_output_delay {*}$core_clk_outside -min 0 [get_ports {inv_ready inv_done ctx_idle}]

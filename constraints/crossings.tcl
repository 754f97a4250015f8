# Crossings between core_clk and pclk

# The clocks are asynchronous, and data crosses only from the registers below, while a two-flop
# synchronizer holds the handshake. So each crossing is bounded at one core_clk period instead of
# being cut. The bound starts at those registers and not at the clocks: scan_en, which the tester
# drives in step with both clock pins, keeps its own budget and hold check into each domain in the
# shift mode.
set core_to_apb [get_cells {u_csr.acknowledge* u_csr.core_ready* u_csr.response_rdata* u_csr.response_error*}]
set apb_to_core [get_cells {u_apb.request*}]
set_max_delay $core_clk_functional_period -ignore_clock_latency -from $core_to_apb -to [get_clocks pclk]
# The same bound for the way back from the APB side
set_max_delay $core_clk_functional_period -ignore_clock_latency -from $apb_to_core -to [get_clocks core_clk]

# Asynchronous clocks share no edge to hold against, so a crossing has no hold check.
set_false_path -hold -from $core_to_apb -to [get_clocks pclk]
# Likewise for the way back from the APB side
set_false_path -hold -from $apb_to_core -to [get_clocks core_clk]

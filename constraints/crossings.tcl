# Crossings between core_clk and pclk

# The clocks are asynchronous, and data crosses only while a two-flop synchronizer holds the handshake,
# so each crossing path is bounded at one core_clk period instead of being cut.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# The same bound for the way back from the APB side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]

# Asynchronous clocks share no edge to hold against, so a crossing has no hold check.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
# Likewise for the way back from the APB side
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# Clocks of the block, in ps

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock pins, driven by the core's clock tree
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk pclk}]
set_load 4 [get_ports {core_clk pclk}]

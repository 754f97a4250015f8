# Functional core_clk period in ps: the 1.0 GHz grade, which also serves the 900 MHz part
set core_clk_functional_period 1000

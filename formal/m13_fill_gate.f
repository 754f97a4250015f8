rtl/stlb_pkg.sv
rtl/stlb_clock_gate.sv
rtl/stlb_sram_128x64.sv
rtl/stlb_walk_cache.sv
mutant/miter_M13.sv
icg_model.sv
macro_stub.sv
reset_rule.sv
m13_fill_gate.sv

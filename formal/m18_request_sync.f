rtl/stlb_pkg.sv
rtl/stlb_sync.sv
rtl/stlb_clock_gate.sv
rtl/stlb_apb.sv
rtl/stlb_csr.sv
mutant/miter_M18.sv
icg_model.sv
reset_rule.sv
m18_request_sync.sv

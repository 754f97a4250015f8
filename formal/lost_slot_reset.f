rtl/stlb_pkg.sv
rtl/stlb_clock_gate.sv
rtl/stlb_port_queue.sv
rtl/stlb_arbiter.sv
rtl/stlb_events.sv
mutant/miter_LOST.sv
icg_model.sv
reset_rule.sv
lost_slot_reset.sv

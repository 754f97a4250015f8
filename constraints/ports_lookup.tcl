# Lookup ports from the load pipes

set_input_delay {*}$core_clk_outside -max 445 [get_ports {lk*_req_valid lk*_req_vpn* lk*_req_asid* lk*_req_lqid*}]
set_input_delay {*}$core_clk_outside -min 0 [get_ports {lk*_req_valid lk*_req_vpn* lk*_req_asid* lk*_req_lqid*}]

set_output_delay {*}$core_clk_outside -max 500 [get_ports {lk*_req_ready lk*_rsp_*}]
set_output_delay {*}$core_clk_outside -min 0 [get_ports {lk*_req_ready lk*_rsp_*}]

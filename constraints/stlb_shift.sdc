# Seaside-STLB scan shift mode

set constraints_dir [file dirname [info script]]

source $constraints_dir/core_clock.tcl
set core_clk_period 10000
set pclk_period 10000
source $constraints_dir/clocks.tcl
source $constraints_dir/loads.tcl
source $constraints_dir/derates.tcl

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clk_outside [at_mean_arrival core_clk]
set pclk_outside [at_mean_arrival pclk]

# Core side ports, and chains 0 to 6
set_input_delay {*}$core_clk_outside -max 5000 [get_ports {lk*_req_valid lk*_req_vpn* lk*_req_asid* lk*_req_lqid* fl_* inv_valid inv_by_asid inv_vpn* inv_asid* ctx_root_ppn* core_rst_n axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$core_clk_outside -min 0 [get_ports {lk*_req_valid lk*_req_vpn* lk*_req_asid* lk*_req_lqid* fl_* inv_valid inv_by_asid inv_vpn* inv_asid* ctx_root_ppn* core_rst_n axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$core_clk_outside -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clk_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clk_outside -max 5000 [get_ports {lk*_req_ready lk*_rsp_* inv_ready inv_done ctx_idle axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
set_output_delay {*}$core_clk_outside -min 0 [get_ports {lk*_req_ready lk*_rsp_* inv_ready inv_done ctx_idle axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
set_output_delay {*}$core_clk_outside -max 5000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clk_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Scan enable switches in this mode. It reaches chains 0 to 6 and the core_clk gates, and chain 7
# and the APB gates on pclk, so it is timed against each of the two clocks at the 5 ns budget.
set_input_delay {*}$core_clk_outside -max 5000 [get_ports scan_en]
set_input_delay {*}$core_clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$pclk_outside -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]

# APB side ports, and chain 7
set_input_delay {*}$pclk_outside -max 5000 [get_ports {presetn psel penable pwrite paddr* pwdata* scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {presetn psel penable pwrite paddr* pwdata* scan_in[7]}]
set_output_delay {*}$pclk_outside -max 5000 [get_ports {prdata* pready pslverr scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {prdata* pready pslverr scan_out[7]}]

source $constraints_dir/crossings.tcl

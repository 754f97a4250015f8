# AXI4 read port to the L2

set_input_delay {*}$core_clk_outside -max 610 [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$core_clk_outside -min 0 [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]

set_output_delay {*}$core_clk_outside -max 610 [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]
set_output_delay {*}$core_clk_outside -min 0 [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arcache* axi_arprot* axi_rready}]

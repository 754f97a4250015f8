# Drivers and loads of the data ports, in fF

# Lookup, flush, invalidation, context and reset
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {lk* fl_* inv_* ctx_* core_rst_n}]
set_load 4 [get_ports {lk* fl_* inv_* ctx_* core_rst_n}]

# AXI read port to the L2
# The L2 sits across the core, so these ports see twice the load of the others.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports axi_*]
set_load 8 [get_ports axi_*]

# APB and scan
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set_load 4 [get_ports {presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports scan_*]
set_load 4 [get_ports scan_*]

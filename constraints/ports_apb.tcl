# APB slave and its reset, on pclk

set_input_delay {*}$pclk_outside -max 5000 [get_ports {presetn psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {presetn psel penable pwrite paddr* pwdata*}]

set_output_delay {*}$pclk_outside -max 5000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {prdata* pready pslverr}]

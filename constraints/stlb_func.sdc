# Seaside-STLB functional mode

set constraints_dir [file dirname [info script]]

source $constraints_dir/core_clock.tcl
set core_clk_period $core_clk_functional_period
set pclk_period 10000
source $constraints_dir/clocks.tcl
source $constraints_dir/loads.tcl
source $constraints_dir/derates.tcl

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clk_outside [at_mean_arrival core_clk]
set pclk_outside [at_mean_arrival pclk]

source $constraints_dir/ports_lookup.tcl
source $constraints_dir/ports_control.tcl
source $constraints_dir/ports_axi.tcl
source $constraints_dir/ports_apb.tcl
source $constraints_dir/ports_scan.tcl
source $constraints_dir/crossings.tcl

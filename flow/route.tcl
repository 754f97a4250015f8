# Global and detailed routing on M2 to M7, fill
source [file join [file dirname [info script]] settings.tcl]
load_checkpoint 5_cts
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# Global route
# It stops on overflow, so a congested placement never reaches the detailed router.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $reports/6_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/6_global_route.txt
report_worst_slack -min >> $reports/6_global_route.txt
report_tns >> $reports/6_global_route.txt

# SRAM clock taps trimmed on the global routes, which put the long tap wires on their layers
source $root/flow/sram_trim.tcl
trim_sram_taps $reports/6_sram_trim.txt

# Repair on global routes
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Antennas
check_antennas -report_file $reports/6_antennas.rpt

# Fill before the detailed route, so no filler or decap lands next to a finished wire
filler_placement $fill_masters
global_connect
check_placement -verbose

# Detailed route
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter $route_iterations
check_antennas -report_file $reports/6_antennas_routed.rpt

write_checkpoint 6_route

# Placement: scan swap, global placement, scan stitch, spare cells, timing-driven placement and repair
source [file join [file dirname [info script]] settings.tcl]
# The scan swap replaces every flop, and a constraint that names a replaced register would be
# dropped with it (the crossing bound names its registers), so the constraints come after the swap.
set_thread_count $threads
read_libraries
read_db $results/3_pdn.odb
source $root/flow/scan_swap.tcl
read_sdc $sdc_func
source $rc_file
set_dont_use $dont_use
set_max_fanout $max_fanout [current_design]

# First placement, for the stitch
global_placement -density $place_density
source $root/flow/scan_stitch.tcl

# Timing-driven placement
estimate_parasitics -placement
global_placement -timing_driven -incremental -density $place_density

# Spare islands come after the stitch, so no chain takes their flops, and after the timing-driven
# placement, which moves logic between the regions, so each region's share follows its final logic.
source $root/flow/spares.tcl

# CI stops here, with a legal copy of the global placement for the checks and the early sign-off
if {[setting_from_env PLACE_STOP ""] eq "global"} {
  detailed_placement
  write_checkpoint 4_1_global
  write_verilog -remove_cells $tap_master $results/4_1_global.v
  report_checks -path_delay max -format end > $reports/4_1_global_checks.txt
  check_setup -verbose > $reports/4_1_global_setup.txt
  if {[file size $reports/4_1_global_setup.txt] > 0} {
    error "constraints leave unclocked or unconstrained pins, see $reports/4_1_global_setup.txt"
  }
  exit
}

# Port buffers
# Every switching port gets a buffer of its own, so the port sees one known pin and the
# boundary register's drive no longer depends on the pin's wire.
buffer_ports -inputs -outputs

# scan_en is held at 0 in the functional constraints, so buffer_ports leaves it out. It gets its
# port buffer here, and five delay cells behind it. The shift mode times it against both clocks,
# and the core_clk registers are clocked up to about 120 ps after the pclk registers at FF, so the
# enable must stay that much longer than its pclk reference alone would need. Three cells left
# -7.8 to +75 ps at FF, depending on the tree, so two more give margin.
set scan_enable_delay_cells [lrepeat 5 HB4xp67_ASAP7_75t_L]
foreach cell $scan_enable_delay_cells {
  insert_buffer -net scan_en -buffer_cell $cell -buffer_name scan_en_delay
}
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_port

# Repair at the slow corner
estimate_parasitics -placement
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set report $reports/4_place.txt
report_design_area > $report
report_worst_slack -max >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report

write_checkpoint 4_place
write_verilog -remove_cells $tap_master $results/4_place.v

# Density by region, reported here and held to its limit by the utilization check
catch {source $root/scripts/utilization.tcl} message
puts $message

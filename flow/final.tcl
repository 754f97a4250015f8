# Final views: DEF, netlist, timing reports
source [file join [file dirname [info script]] settings.tcl]
load_checkpoint 7_eco
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

check_placement -verbose
drt::check_drc -output_file $reports/final_drc.rpt

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $results/final.v
write_sdc $results/final.sdc

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/final.spef
read_spef $results/final.spef
set report $reports/final.txt
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

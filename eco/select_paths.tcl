# Worst setup paths of the select stage at SS: from the port queue heads and the arbiter's round
# robin registers, as the ECO adds loads to both
source [file join [file dirname [info script]] .. flow settings.tcl]
set checkpoint [setting_from_env SELECT_CHECKPOINT final]
load_checkpoint $checkpoint {ss}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set spef $results/$checkpoint.spef
if {[file exists $spef]} {
  read_spef $spef
  set wires SPEF
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
set groups [dict create \
  "head valid" {g_port*.u_port_queue.valid0*} \
  "head VPN" {g_port*.u_port_queue.vpn0*} \
  "round robin" {u_arbiter.g_bank*.priority_q*} \
  "replay slot" {u_mshr_file.replay_valid* u_mshr_file.replay_port*} \
  "fill hold" {g_bank*.u_bank.fill_write_q*}]
set out [open $reports/select_paths_$checkpoint.txt w]
puts $out "select stage at SS, $checkpoint, wires from $wires, worst setup slack in ps"
puts $out [format "%-12s %9s  %s" group slack "worst path"]
dict for {group pattern} $groups {
  set pins [get_pins -quiet [lmap item $pattern { string cat $item /CLK }]]
  if {![llength $pins]} { error "select_paths: no register matches $pattern" }
  set path [find_timing_paths -from $pins -path_delay max -group_path_count 1]
  if {![llength $path]} { error "select_paths: no path from $pattern" }
  set path [lindex $path 0]
  puts $out [format "%-12s %9.1f  %s -> %s" $group [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
puts [exec cat $reports/select_paths_$checkpoint.txt]

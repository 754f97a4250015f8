# Scripted ECO on the routed database: incremental repair of what is left
source [file join [file dirname [info script]] settings.tcl]
load_checkpoint 6_route
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::results/7_eco.spef
  read_spef $::results/7_eco.spef
}
extract_for_timing

set report $reports/7_eco.txt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew >> $report

# Placement as routed, to find what the repair touches
# A cell is known by its master without the threshold suffix, because the kit's R, L and SL cells
# of one type share footprint and pins, so a threshold swap keeps its wires.
proc cell_type {inst} { regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} }
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [cell_type $inst] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Wires of every net at a new, resized or moved cell are taken off for the router
proc unroute_changed {before} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [cell_type $inst] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [dict size $touched]
}
set before [placement_snapshot]

# SRAM clock taps trimmed once more on the extracted wires
source $root/flow/clock_skew_trim.tcl
source $root/flow/sram_trim.tcl
remove_fillers
trim_sram_taps $reports/7_sram_trim.txt

# Repair on the extracted wires
# Sign-off's extraction read slews up to 8% above ours on long hold-buffer nets, so slews
# are repaired to a margin under the Liberty limit first.
global_route -start_incremental
repair_design_with_scan_enable -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# Setup repair only where a path is below the margin. Hold is repaired to a margin of its own,
# above the tree stage's, because sign-off's extraction reads hold a little below ours.
if {[sta::worst_slack_cmd max] < $setup_margin} { repair_timing -setup -setup_margin $setup_margin }
if {[sta::worst_slack_cmd min] < $eco_hold_margin} { repair_hold $eco_hold_margin }

# Hold cells that the extracted wires no longer need
# The tree and route stages repair hold on estimates. On the routed wires most of their cells leave
# far more hold than the margin (1,166 of 1,338 protected pins above 30 ps at FF in one run). A
# cell goes when the worst hold through it, less its own delay, still clears the margin by a
# guard. The hold repair then runs once more for anything that the removals took below.
proc path_arrival_min {pin} {
  expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}
set removed 0
set recovered_nets {}
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set name [$inst getName]
  set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
  if {![llength $paths]} continue
  set slack [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
  set delay [expr {[path_arrival_min [get_pins $name/Y]] - [path_arrival_min [get_pins $name/A]]}]
  if {$slack - $delay < $eco_hold_margin + $hold_recovery_guard} continue
  lappend recovered_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
  remove_buffers [get_cells $name]
  incr removed
}
foreach name [lsort -unique $recovered_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $removed hold cells removed"
set file [open $report a]
puts $file "hold cells removed on the extracted wires: $removed"
close $file
if {[sta::worst_slack_cmd min] < $eco_hold_margin} { repair_hold $eco_hold_margin }
detailed_placement

set touched [unroute_changed $before]
puts "eco: $touched nets rerouted"
if {$touched == 0} {
  global_route -end_incremental
  filler_placement $fill_masters
  global_connect
  puts "eco: nothing to repair"
  write_checkpoint 7_eco
  exit
}
global_route -end_incremental
detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter $route_iterations
filler_placement $fill_masters
global_connect

extract_for_timing
set file [open $report a]
puts $file "after the ECO, $touched nets rerouted"
close $file
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew >> $report

# Skew trim and second trim of the SRAM taps
# The skew trim runs after the repair, so that it keeps the repaired setup and hold, and on the
# rerouted wires, because the repair's moves reroute leaf nets: trimmed before the reroute, the
# latest flop of one run moved 5.4 ps later. Its threshold swaps keep every wire. The reroute also
# moves the tap wires that the first tap trim touched by up to about 15 ps, so the taps are trimmed
# again on the new wires, and only the nets of the cells that change are rerouted.
set before [placement_snapshot]
remove_fillers
global_route -start_incremental
trim_clock_skew $reports/7_clock_trim.txt
trim_sram_taps $reports/7_sram_trim_2.txt
detailed_placement
set touched [unroute_changed $before]
global_route -end_incremental
if {$touched > 0} {
  detailed_route -output_drc $reports/7_eco_drc_2.rpt -droute_end_iter $route_iterations
}
filler_placement $fill_masters
global_connect
extract_for_timing
set file [open $report a]
puts $file "after the second tap trim, $touched nets rerouted"
close $file
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew >> $report

write_checkpoint 7_eco

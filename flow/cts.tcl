# Clock trees, SRAM clock taps and repair after the tree
source [file join [file dirname [info script]] settings.tcl]
load_checkpoint 4_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well ahead of the flops,
# so their clock pins are taken off now and tapped from the register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}

# Clock gates
# The wrapper instantiates the smallest gate. A stronger one of the same function drives its own
# branch with one buffer level less, and the gated branches set the insertion delay.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}

# Trees
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  {*}[setting_from_env CTS_ARGS ""]

# A clock of a few flops gets no tree from the builder, so it gets one buffer.
foreach clock {core_clk pclk} {
  set net [[$block findBTerm $clock] getNet]
  set flops [lmap iterm [$net getITerms] { expr {[[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]} }]
  if {[llength $flops] > 0 && [llength $flops] <= $small_tree_limit} {
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $clock_root_buffer \
      -buffer_name ${clock}_root -net_name ${clock}_root
  }
}
estimate_parasitics -placement

# SRAM clock taps
# Each macro gets a buffer beside its clock pin (25 fF), fed from an ungated net of the register
# tree above the registers that drive its address. Of the first few such nets up the tree, the one
# whose arrival at the pin lies closest to those registers' mean arrival less the designed offset
# is kept. A net behind a clock gate never feeds a macro.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc clock_parent {net} {
  set driver [clock_driver $net]
  if {$driver eq ""} { return "" }
  set input [$driver findITerm CLK]
  if {$input eq "NULL"} {
    set input [lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
  }
  return [$input getNet]
}
proc gated {net} {
  for {set depth 0} {$net ne "" && $net ne "NULL" && $depth < 32} {incr depth} {
    set driver [clock_driver $net]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} { return 1 }
    set net [clock_parent $net]
  }
  return 0
}

set taps {}
foreach entry $sram_clocks {
  lassign $entry inst old_net
  set name [$inst getName]
  set pattern [string map {[ \\[ ] \\]} $name]
  set arrivals {}
  set leaves {}
  foreach start [get_fanin -to [get_pins $pattern/addr_in*] -startpoints_only] {
    if {![get_property $start is_register_clock]} continue
    lappend arrivals [get_property $start arrival_max_rise]
    dict incr leaves [get_full_name [get_nets -of_objects $start]]
  }
  if {![llength $arrivals]} { error "no registers drive the address of $name" }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_offset}]

  # Ungated nets up the tree from the leaf that clocks most of those registers
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set net [$block findNet $leaf]
  set candidates {}
  while {$net ne "" && $net ne "NULL" && [llength $candidates] < $sram_tap_levels} {
    if {![gated $net] && [clock_driver $net] ne ""} { lappend candidates $net }
    set net [clock_parent $net]
  }
  if {![llength $candidates]} { error "no ungated tree net above the registers of $name" }

  set clock_pin [$inst findITerm clk]
  $clock_pin connect [lindex $candidates 0]
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set buffer_x [expr {($pin_x + $side * round(($macro_halo + 0.5) * $dbu)) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pattern/clk] \
    -location [list $buffer_x [expr {$pin_y / double($dbu)}]] -buffer_name sram_clock -net_name sram_clock]
  set input [[$block findInst [get_full_name $buffer]] findITerm A]

  set best ""
  foreach candidate $candidates {
    $input disconnect
    $input connect $candidate
    estimate_parasitics -placement
    set arrival [get_property [get_pins $pattern/clk] arrival_max_rise]
    if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $candidate $arrival]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  lappend taps [list $name $pattern $target [[lindex $best 0] getName]]
}
estimate_parasitics -placement
set file [open $reports/sram_clock_taps.txt w]
foreach tap $taps {
  lassign $tap name pattern target tap_net
  set arrival [get_property [get_pins $pattern/clk] arrival_max_rise]
  puts $file [format "%-60s target %6.1f arrival %6.1f offset %6.1f from %s" $name $target $arrival \
    [expr {$arrival - $target - $sram_clock_offset}] $tap_net]
}
close $file

# Constraints behind the tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
set report $reports/5_cts.txt
report_clock_latency > $report
report_clock_skew >> $report
report_clock_skew -hold >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -format end -group_path_count 10 >> $report
report_checks -path_delay min -format end -group_path_count 10 >> $report

write_checkpoint 5_cts

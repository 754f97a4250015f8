# Clock trees, SRAM clock taps and repair after the tree
source [file join [file dirname [info script]] settings.tcl]
load_checkpoint 4_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

proc pin_pattern {name} { string map {[ \\[ ] \\]} $name }

# SRAM clock gates
# Each macro is clocked by the gate in its wrapper, on a net of its own. The gate's clock pin
# comes off the tree now and is tapped once the register tree stands, because the tree builder
# would balance the macro pin with the flops, about a gate's delay late. The gate moves beside
# the macro's clock pin, so its output net stays short and unbuffered.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set macro_clock [$inst findITerm clk]
  set gate [clock_driver [$macro_clock getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "the clock of [$inst getName] does not come from a clock gate"
  }
  if {[llength [[$macro_clock getNet] getITerms]] != 2} {
    error "the gate of [$inst getName] drives more than the macro"
  }
  [$gate findITerm CLK] disconnect
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
  lassign [$macro_clock getAvgXY] found pin_x pin_y
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set gate_x [expr {$pin_x + $side * round(($macro_halo + 0.5) * $dbu)}]
  if {$side < 0} { set gate_x [expr {$gate_x - [[$gate getMaster] getWidth]}] }
  $gate setLocation $gate_x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED
  lappend sram_gates [list $inst $gate]
}
detailed_placement

# Register clock gates
# The wrapper instantiates the smallest gate. A stronger one drives its own branch with one
# buffer level less, and the gated branches set the insertion delay.
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set sram_gate_names [lmap entry $sram_gates { [lindex $entry 1] getName }]
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
  if {[$inst getName] in $sram_gate_names} continue
  $inst swapMaster $gate_master
}

# Trees
# Repair never uses SLVT, so the clock cells are freed for the tree and the taps alone.
set clock_masters [concat $clock_buffers $clock_root_buffer $clock_gate_master $sram_gate_trims $sram_tap_buffers]
unset_dont_use $clock_masters
# The builder balances on these estimates. The routed upper levels lie on M6 and M7, and with the
# estimate on M5 the builder fed the widely spread gated branches too early (41.9 ps of skew
# after routing, 30.0 ps with the estimate on M6).
set_wire_rc -clock -layer $clock_estimate_layer

# core_clk root and tree, in the structure that the settings name, and the pclk tree
source $root/flow/clock_$clock_structure.tcl
set file [open $reports/clock_trunk.txt w]
puts $file [join $trunk_report \n]
close $file
puts [join $trunk_report \n]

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
# Each gate's clock pin is fed by a tap buffer from an ungated net of the register tree. The aim is
# the designed offset at the macro pin, so the gate's clock pin sees the edge earlier still, by the
# gate's own delay. Of the tree nets whose driver switches early enough, the few nearest the gate
# are tried, the buffer sitting beside the net's driver so the tree sees only its input. Tree
# nets are a level apart, so each tap is then trimmed in two steps: the tap buffer's drive, then
# the gate's size, keeping at each step the choice that lands nearest the aim.
proc macro_arrival {pattern} {
  estimate_parasitics -placement
  get_property [get_pins $pattern/clk] arrival_max_rise
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Ungated tree nets of core_clk with the arrival and place of their driver
set tree_nets {}
set ungated {}
set frontier [list [[$block findBTerm core_clk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    lappend ungated $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
      }
    }
  }
  set frontier $next
}
foreach net $ungated {
  set driver [driver_pin $net]
  if {$driver eq "" || [string match sram_clock* [$net getName]]} continue
  # Taps stay off the root, the legs and the central net, so every branch keeps its load
  if {[string match clock_* [[$driver getInst] getName]]} continue
  if {[info exists central] && [$driver getInst] eq $central} continue
  set pin [get_pins [pin_pattern [[$driver getInst] getName]]/[[$driver getMTerm] getName]]
  lassign [$driver getAvgXY] found x y
  lappend tree_nets [list $net [get_property $pin arrival_max_rise] $x $y]
}
if {![llength $tree_nets]} { error "no ungated tree nets of core_clk" }

proc choose {best arrival target candidate} {
  if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} { return [list $candidate $arrival] }
  return $best
}

set taps {}
foreach entry $sram_gates {
  lassign $entry inst gate
  set name [$inst getName]
  set pattern [pin_pattern $name]
  set arrivals {}
  foreach start [get_fanin -to [get_pins $pattern/addr_in*] -startpoints_only] {
    if {[get_property $start is_register_clock]} { lappend arrivals [get_property $start arrival_max_rise] }
  }
  if {![llength $arrivals]} { error "no registers drive the address of $name" }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram_clock_offset}]

  # Nearest tree nets that leave room for the tap buffer, the gate and the wire, at a few rooms,
  # since a macro far from the early nets needs a net higher up the tree
  set gate_clock [$gate findITerm CLK]
  lassign [$gate_clock getAvgXY] found gate_x gate_y
  set ranked {}
  foreach room $sram_tap_rooms {
    set nearest {}
    foreach tree $tree_nets {
      lassign $tree net arrival x y
      if {$arrival > $target - $room} continue
      lappend nearest [list $net [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $x $y]
    }
    foreach candidate [lrange [lsort -real -index 1 $nearest] 0 [expr {$sram_tap_candidates - 1}]] {
      if {[lsearch -exact -index 0 $ranked [lindex $candidate 0]] < 0} { lappend ranked $candidate }
    }
  }
  if {![llength $ranked]} { error "no tree net early enough for the tap of $name" }

  $gate_clock connect [lindex $ranked 0 0]
  set gate_pattern [pin_pattern [$gate getName]]
  set buffer [insert_buffer -buffer_cell [lindex $sram_tap_buffers 0] -load_pins [get_pins $gate_pattern/CLK] \
    -location [list [expr {[lindex $ranked 0 2] / double($dbu)}] [expr {[lindex $ranked 0 3] / double($dbu)}]] \
    -buffer_name sram_clock -net_name sram_clock]
  set buffer [$block findInst [get_full_name $buffer]]
  set input [$buffer findITerm A]

  set best ""
  foreach candidate $ranked {
    lassign $candidate net distance x y
    $input disconnect
    $input connect $net
    $buffer setLocation $x $y
    set best [choose $best [macro_arrival $pattern] $target $candidate]
  }

  # A tap that is still late hangs on a net far from the gate and drives a long wire. Its buffer is
  # then also tried halfway, where it splits that wire. Taps that are not late stay beside the
  # driver, because a buffer halfway puts that wire on the tree net instead.
  # The tap trunk is the exception. It feeds most of the twenty taps, and wire put on it slows every
  # tap on it, where the arrival measured here sees only the taps placed so far: with the far bank
  # taps halfway, its wire reached 200 um and those taps came 30 to 37 ps after the trunk buffer. A
  # tap on the trunk keeps its buffer beside the trunk and drives its long wire alone.
  if {[lindex $best 1] > $target + $sram_offset_tolerance} {
    foreach candidate $ranked {
      lassign $candidate net distance driver_x driver_y
      if {[$net getName] eq "sram_tap_clock"} continue
      $input disconnect
      $input connect $net
      set x [expr {round(($driver_x + $gate_x) / 2.0)}]
      set y [expr {round(($driver_y + $gate_y) / 2.0)}]
      $buffer setLocation $x $y
      set best [choose $best [macro_arrival $pattern] $target [list $net $distance $x $y]]
    }
  }
  lassign [lindex $best 0] net distance x y
  $input disconnect
  $input connect $net
  $buffer setLocation $x $y

  set best_buffer ""
  foreach master $sram_tap_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set best_buffer [choose $best_buffer [macro_arrival $pattern] $target $master]
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best_buffer 0]]

  set best_gate ""
  foreach master $sram_gate_trims {
    $gate swapMaster [[ord::get_db] findMaster $master]
    set best_gate [choose $best_gate [macro_arrival $pattern] $target $master]
  }
  $gate swapMaster [[ord::get_db] findMaster [lindex $best_gate 0]]
  lappend taps [list $name $pattern $target [$net getName] [format %.1f [expr {$distance / double($dbu)}]] \
    [lindex $best_buffer 0] [lindex $best_gate 0]]
}
detailed_placement
estimate_parasitics -placement
set file [open $reports/sram_clock_taps.txt w]
foreach tap $taps {
  lassign $tap name pattern target tap_net distance buffer_master gate_master
  set arrival [get_property [get_pins $pattern/clk] arrival_max_rise]
  puts $file [format "%-52s target %6.1f arrival %6.1f error %6.1f from %-26s %6s um %-20s %s" $name $target \
    $arrival [expr {$arrival - $target}] $tap_net $distance $buffer_master $gate_master]
}
close $file

set_dont_use $dont_use

# Scan chains again by clock leaf
source $root/flow/scan_order.tcl

# Constraints behind the tree
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock gates whose flops capture early on a failing path
source $root/flow/clock_skew_trim.tcl
source $root/flow/clock_gate_feeds.tcl
feed_clock_gates $reports/5_gate_feeds.txt

# Repair, then the skew trim with the repaired cells in place
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
estimate_parasitics -placement
trim_clock_skew $reports/5_clock_trim.txt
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

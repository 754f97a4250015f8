# Cell power of a checkpoint at TT, at the static IR estimate's even activity (POWER_CHECKPOINT)
source [file join [file dirname [info script]] .. flow settings.tcl]
set checkpoint [setting_from_env POWER_CHECKPOINT 5_cts]
load_checkpoint $checkpoint {tt}
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {[file exists $results/$checkpoint.spef]} {
  read_spef $results/$checkpoint.spef
  set wires SPEF
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
set_power_activity -global -activity [setting_from_env IR_ACTIVITY 0.1] -duty 0.5

# Sums by kind
set corner [sta::find_corner tt]
set sums {macros 0.0 clock 0.0 registers 0.0 logic 0.0}
set counts {macros 0 clock 0 registers 0 logic 0}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set power [lindex [sta::instance_power $cell $corner] 3]
  if {$master in $macro_masters} {
    set kind macros
  } elseif {[regexp {^(clkbuf|clock_|sram_clock|sram_tap)} [get_full_name $cell]] || [string match ICG* $master]} {
    set kind clock
  } elseif {[string match *DF* $master]} {
    set kind registers
  } else {
    set kind logic
  }
  dict set sums $kind [expr {[dict get $sums $kind] + $power}]
  dict incr counts $kind
}
set cells_mw [expr {1e3 * ([dict get $sums clock] + [dict get $sums registers] + [dict get $sums logic])}]
set file [open $reports/power_estimate_$checkpoint.txt w]
puts $file [format "power estimate of %s at TT, activity %s, %s: cells %.3f mW" $checkpoint \
  [setting_from_env IR_ACTIVITY 0.1] $wires $cells_mw]
dict for {kind power} $sums {
  puts $file [format "  %-10s %6d cells %8.3f mW" $kind [dict get $counts $kind] [expr {1e3 * $power}]]
}
close $file
puts [format "cells %.3f mW" $cells_mw]

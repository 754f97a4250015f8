# SRAM clock tap trim on the wires of the stage that sources it
# Each macro's tap buffer and gate are swapped among the trim masters, with the wires kept, and the
# pair whose macro arrival lands nearest the designed offset is kept. A swap moves pins by a few
# hundred nm at most, so the wires of the stage still hold. A tap that stays early by more than
# the weakest pair can make up gets one delay cell beside the gate's clock pin, sized the same way.

proc sram_gate_of {inst} {
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc sram_tap_of {cell} {
  set input [$cell findITerm CLK]
  if {$input eq "NULL"} { set input [$cell findITerm A] }
  if {$input eq "NULL"} { return "" }
  set net [$input getNet]
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc sram_address_mean {pattern} {
  set arrivals {}
  foreach start [get_fanin -to [get_pins $pattern/addr_in*] -startpoints_only] {
    if {[get_property $start is_register_clock]} { lappend arrivals [get_property $start arrival_max_rise] }
  }
  if {![llength $arrivals]} { error "sram_trim: no registers drive the address of $pattern" }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Best {delay buffer gate arrival} over the trim masters; delay is "" where there is no delay cell
proc sram_trim_search {macro_clock target tap gate delay} {
  global sram_tap_buffers sram_gate_trims sram_delay_cells
  set db [ord::get_db]
  set best ""
  foreach delay_master [expr {$delay eq "" ? [list ""] : $sram_delay_cells}] {
    if {$delay ne ""} { $delay swapMaster [$db findMaster $delay_master] }
    foreach buffer_master $sram_tap_buffers {
      $tap swapMaster [$db findMaster $buffer_master]
      foreach gate_master $sram_gate_trims {
        swap_master $gate $gate_master
        set arrival [get_property $macro_clock arrival_max_rise]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 3] - $target)} {
          set best [list $delay_master $buffer_master $gate_master $arrival]
        }
      }
    }
  }
  lassign $best delay_master buffer_master gate_master
  if {$delay ne ""} { $delay swapMaster [$db findMaster $delay_master] }
  $tap swapMaster [$db findMaster $buffer_master]
  swap_master $gate $gate_master
  return $best
}

proc sram_delay_of {gate} {
  set tap [sram_tap_of $gate]
  if {[string match sram_clock_delay* [$tap getName]]} { return $tap }
  return ""
}

proc trim_sram_taps {report_file} {
  global macro_masters sram_clock_offset sram_delay_cells sram_delay_threshold
  set block [ord::get_db_block]
  set lines {}
  set trimmed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set name [$inst getName]
    set pattern [string map {[ \\[ ] \\]} $name]
    set gate [sram_gate_of $inst]
    set tap [expr {$gate eq "" ? "" : [sram_tap_of $gate]}]
    if {$tap eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "sram_trim: no gate and tap buffer in front of $name"
    }
    set target [expr {[sram_address_mean $pattern] - $sram_clock_offset}]
    set macro_clock [get_pins $pattern/clk]
    set before [get_property $macro_clock arrival_max_rise]
    set delay [sram_delay_of $gate]
    if {$delay ne ""} { set tap [sram_tap_of $delay] }
    set start [list [[$tap getMaster] getName] [[$gate getMaster] getName]]
    set best [sram_trim_search $macro_clock $target $tap $gate $delay]
    if {$delay eq "" && [lindex $best 3] < $target - $sram_delay_threshold} {
      lassign [[$gate findITerm CLK] getAvgXY] found x y
      set dbu [$block getDbUnitsPerMicron]
      set gate_pattern [string map {[ \\[ ] \\]} [$gate getName]]
      set delay [insert_buffer -buffer_cell [lindex $sram_delay_cells 0] -load_pins [get_pins $gate_pattern/CLK] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name sram_clock_delay -net_name sram_clock_delay]
      set delay [$block findInst [get_full_name $delay]]
      set best [sram_trim_search $macro_clock $target $tap $gate $delay]
    }
    lassign $best delay_master buffer_master gate_master arrival
    if {$start ne [list $buffer_master $gate_master] || $delay_master ne ""} { incr trimmed }
    lappend lines [format "%-52s target %6.1f before %6.1f after %6.1f error %6.1f  %-20s %-24s %s" $name \
      $target $before $arrival [expr {$arrival - $target}] $buffer_master $gate_master \
      [expr {$delay_master eq "" ? "no delay cell" : $delay_master}]]
  }
  set file [open $report_file w]
  puts $file [join $lines \n]
  close $file
  puts "sram_trim: $trimmed of [llength $lines] taps changed, see $report_file"
  return $trimmed
}

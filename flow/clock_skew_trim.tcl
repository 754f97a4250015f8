# Setup-aware skew trim
# A leaf cell (tree buffer or register clock gate) whose flops all arrive more than the aim ahead of
# the latest flop at SS takes a slower threshold voltage of the same cell, which keeps its footprint,
# pins and wires, until its earliest flop is inside the aim. A leaf that is still early after the
# slowest threshold passes the trim to its parent, when every flop below the parent is early too.
# A swap never makes a flop later than the latest one.
#
# A slower leaf launches later and captures later. So a swap is kept only if every path that its
# flops launch keeps the setup margin, and every path that they capture keeps the trim's hold floor
# at SS and FF without a new buffer. The functional SDC times the scan-in pins as well, so the
# shift paths from the previous leaf of a chain are among the captured ones. Leaves that capture
# the most critical paths are trimmed first, since slowing them gives setup back.
proc vt_ladder {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set slower [string map [list $from $to] $master]
      if {[[ord::get_db] findMaster $slower] ne "NULL"} { return $slower }
    }
  }
  return ""
}

proc pin_name_pattern {name} { string map {[ \\[ ] \\]} $name }

# Clock pins of the flops below a tree cell, and the data and enable pins that those flops and the
# register clock gates below it capture on
proc sinks_under {inst} {
  set flops {}
  set captures {}
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set sink [$load getInst]
          set master [$sink getMaster]
          if {[$master isBlock]} continue
          set pattern [pin_name_pattern [$sink getName]]
          if {[$master isSequential] && ![string match ICG* [$master getName]]} {
            lappend flops [get_pins $pattern/CLK]
            foreach term {D SI} {
              if {[$sink findITerm $term] ne "NULL"} { lappend captures [get_pins $pattern/$term] }
            }
          } else {
            if {[string match ICG* [$master getName]]} {
              foreach term {ENA SE} {
                if {[$sink findITerm $term] ne "NULL"} { lappend captures [get_pins $pattern/$term] }
              }
            }
            lappend next $sink
          }
        }
      }
    }
    set frontier $next
  }
  list $flops $captures
}

proc flops_under {inst} { lindex [sinks_under $inst] 0 }

proc arrival_span {flops} {
  set arrivals [lmap pin $flops { get_property $pin arrival_max_rise }]
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return 1e9 }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

# Worst setup slack launched by the flops, and worst hold slack captured at their pins. A clock
# gate's own enable check counts on both sides, since a slower gate has a longer setup time.
proc trim_slacks {cell flops captures} {
  set setup [worst_path_slack -path_delay max -from $flops]
  set hold [expr {[llength $captures] ? [worst_path_slack -path_delay min -to $captures] : 1e9}]
  if {[string match ICG* [[$cell getMaster] getName]]} {
    set enable [get_pins [pin_name_pattern [$cell getName]]/ENA]
    set setup [expr {min($setup, [worst_path_slack -path_delay max -to $enable])}]
    set hold [expr {min($hold, [worst_path_slack -path_delay min -to $enable])}]
  }
  list $setup $hold
}

proc slack_text {value} { expr {$value > 1e8 ? "-" : [format %.1f $value]} }

proc trim_clock_skew {report_file} {
  global clock_skew_aim setup_margin trim_hold_floor
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Leaf cells of core_clk and the flops below each
  set flop_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    if {"core_clk" ni [get_property [get_property $pin clocks] name]} continue
    lappend flop_pins $pin
  }
  set leaves [dict create]
  foreach pin $flop_pins {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set leaves [[$iterm getInst] getName] [$iterm getInst] }
    }
  }
  lassign [arrival_span $flop_pins] earliest latest
  set floor [expr {$latest - $clock_skew_aim}]
  set lines [list [format "skew trim at SS: flops %.1f to %.1f ps, aim %.1f ps, floor %.1f ps, setup margin %.1f ps, hold floor %.1f ps" \
    $earliest $latest $clock_skew_aim $floor $setup_margin $trim_hold_floor]]
  lappend lines [format "  %-46s %-24s -> %-24s %5s %-15s %-15s %-17s %s" cell from to flops "arrival ps" "" \
    "launched setup" "captured hold"]

  # Early leaves, those capturing the worst setup first
  set early {}
  dict for {name leaf} $leaves {
    lassign [sinks_under $leaf] flops captures
    lassign [arrival_span $flops] low high
    if {$low >= $floor} continue
    set captured_setup [expr {[llength $captures] ? [worst_path_slack -path_delay max -to $captures] : 1e9}]
    lappend early [list $leaf $captured_setup]
  }

  set swaps 0
  set refused 0
  foreach entry [lsort -real -index 1 $early] {
    set cell [lindex $entry 0]
    while {$cell ne ""} {
      lassign [sinks_under $cell] flops captures
      lassign [arrival_span $flops] low high
      if {$low >= $floor} break
      set slower [vt_ladder [[$cell getMaster] getName]]
      if {$slower eq ""} {
        # Parent, when everything below it is early
        set input [$cell findITerm [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
        set parent ""
        foreach iterm [[$input getNet] getITerms] {
          if {[$iterm isOutputSignal]} { set parent [$iterm getInst] }
        }
        if {$parent eq "" || [string match clock_* [$parent getName]] || [$parent getName] eq "sram_tap_trunk"} break
        lassign [arrival_span [flops_under $parent]] parent_low parent_high
        if {$parent_high > $floor + 0.5 * $clock_skew_aim} break
        set cell $parent
        continue
      }
      set original [[$cell getMaster] getName]
      lassign [trim_slacks $cell $flops $captures] setup_before hold_before
      swap_master $cell $slower
      lassign [arrival_span $flops] new_low new_high
      lassign [trim_slacks $cell $flops $captures] setup_after hold_after
      set setup_kept [expr {$setup_after >= $setup_margin || $setup_after >= $setup_before}]
      set hold_kept [expr {$hold_after >= $trim_hold_floor || $hold_after >= $hold_before}]
      set verdict [expr {$new_high > $latest ? "late" : (!$setup_kept ? "setup" : (!$hold_kept ? "hold" : ""))}]
      lappend lines [format "  %-46s %-24s -> %-24s %5d %5.1f-%5.1f -> %5.1f-%5.1f %6s -> %6s %6s -> %6s%s" \
        [$cell getName] $original $slower [llength $flops] $low $high $new_low $new_high [slack_text $setup_before] \
        [slack_text $setup_after] [slack_text $hold_before] [slack_text $hold_after] \
        [expr {$verdict eq "" ? "" : "  refused ($verdict)"}]]
      if {$verdict ne ""} {
        swap_master $cell $original
        incr refused
        break
      }
      incr swaps
    }
  }
  lassign [arrival_span $flop_pins] earliest latest
  lappend lines [format "after %d swaps (%d refused): flops %.1f to %.1f ps, skew %.1f ps" $swaps $refused $earliest \
    $latest [expr {$latest - $earliest}]]
  set file [open $report_file w]
  puts $file [join $lines \n]
  close $file
  puts [lindex $lines end]
}

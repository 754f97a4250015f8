# Clock gates on critical paths
# A register clock gate hangs where the tree builder put it, often a level or two above the flops
# that launch into its own flops. A path into the gate's flops then captures earlier than it
# launches, and the clock paths of launch and capture part high in the tree, so the on-chip
# variation on the unshared parts counts too. Such a gate takes its clock instead from a net that
# the launching flop's clock passes, below the point where the two paths part, and then a threshold
# of its own cell as a fine trim. The move is judged on the failing path itself: its slack must
# gain what the setup margin asks, the paths that the gate's flops launch keep the margin, the
# paths that they capture keep the trim's hold floor or get no worse, and no flop of the gate
# becomes later than the latest flop of the tree.

proc clock_source_net {inst} {
  set input [$inst findITerm CLK]
  if {$input eq "NULL"} { set input [$inst findITerm A] }
  if {$input eq "NULL"} { return "" }
  set net [$input getNet]
  expr {$net eq "NULL" ? "" : $net}
}

# Clock nets from a cell's clock input up to the root, nearest first
proc clock_nets_above {inst} {
  set nets {}
  set net [clock_source_net $inst]
  while {$net ne "" && [llength $nets] < 32} {
    lappend nets $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set net [clock_source_net $driver]
  }
  return $nets
}

proc path_slack {from to} {
  set paths [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return 1e9 }
  get_property [lindex $paths 0] slack
}

# Slack of the failing path, launched setup, captured hold and the latest flop of a gate
proc gate_figures {gate launch endpoint flops captures} {
  lassign [trim_slacks $gate $flops $captures] launched hold
  list [path_slack $launch $endpoint] $launched $hold [lindex [arrival_span $flops] 1]
}

proc feed_clock_gates {report_file} {
  global setup_margin trim_hold_floor clock_skew_aim
  set block [ord::get_db_block]
  set db [ord::get_db]
  estimate_parasitics -placement

  set flop_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && "core_clk" in [get_property [get_property $pin clocks] name]} {
      lappend flop_pins $pin
    }
  }
  set latest [lindex [arrival_span $flop_pins] 1]
  set lines [list [format "clock gate feeds at SS: setup margin %.1f ps, early capture beyond %.1f ps, latest flop %.1f ps" \
    $setup_margin $clock_skew_aim $latest]]

  set moved 0
  foreach gate [$block getInsts] {
    set master [[$gate getMaster] getName]
    if {![string match ICG* $master] || [string match sram_* [$gate getName]]} continue
    if {[string match *u_sram.u_clock_gate* [$gate getName]]} continue
    lassign [sinks_under $gate] flops captures
    if {![llength $flops] || ![llength $captures]} continue

    # Worst path into the gate's flops, and whether it captures early
    set paths [find_timing_paths -path_delay max -to $captures -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set endpoint [get_property $path endpoint]
    if {![get_property $start is_register_clock]} continue
    set launch_inst [$block findInst [get_full_name [get_property $start instance]]]
    set capture_inst [$block findInst [get_full_name [get_property $endpoint instance]]]
    set capture_pin [get_pins [pin_name_pattern [$capture_inst getName]]/CLK]
    set difference [expr {[get_property $capture_pin arrival_max_rise] - [get_property $start arrival_max_rise]}]
    if {$difference >= -$clock_skew_aim} continue
    if {$slack >= $setup_margin} {
      lappend lines [format "  %s: worst path %s -> %s, slack %.1f ps, capture %.1f ps after launch, meets the margin" \
        [$gate getName] [get_full_name $start] [get_full_name $endpoint] $slack $difference]
      continue
    }

    # Nets that the launching flop's clock passes below the point where it parts from the gate's
    set launch_nets [clock_nets_above $launch_inst]
    set gate_nets [clock_nets_above $gate]
    set candidates {}
    foreach net $launch_nets {
      if {$net in $gate_nets} break
      lappend candidates $net
    }
    set current [lindex $gate_nets 0]
    lassign [gate_figures $gate $start $endpoint $flops $captures] slack_before launched_before hold_before latest_before
    lappend lines [format "  %s: worst path %s -> %s, slack %.1f ps, capture %.1f ps after launch, needs %.1f ps" \
      [$gate getName] [get_full_name $start] [get_full_name $endpoint] $slack_before $difference \
      [expr {$setup_margin - $slack_before}]]

    # Each candidate net, with each threshold of the gate's cell
    set input [$gate findITerm CLK]
    set best [list $current $master $slack_before $launched_before $hold_before $latest_before]
    foreach net $candidates {
      $input disconnect
      $input connect $net
      set trial $master
      while {$trial ne ""} {
        swap_master $gate $trial
        estimate_parasitics -placement
        lassign [gate_figures $gate $start $endpoint $flops $captures] trial_slack launched hold gate_latest
        set refused [expr {$gate_latest > $latest ? "late" : ($launched < $setup_margin && $launched < $launched_before ? "setup" :
          ($hold < $trim_hold_floor && $hold < $hold_before ? "hold" : ""))}]
        lappend lines [format "    from %-40s %-24s path %6.1f  launched %6s  captured hold %6s  latest flop %6.1f%s" \
          [$net getName] $trial $trial_slack [slack_text $launched] [slack_text $hold] $gate_latest \
          [expr {$refused eq "" ? "" : "  refused ($refused)"}]]
        if {$refused eq "" && $trial_slack > [lindex $best 2]} {
          set best [list $net $trial $trial_slack $launched $hold $gate_latest]
        }
        set trial [vt_ladder $trial]
      }
    }

    lassign $best net trial best_slack
    $input disconnect
    $input connect $net
    swap_master $gate $trial
    if {$net ne $current || $trial ne $master} {
      incr moved
      lappend lines [format "    taken: %s %s, path %.1f -> %.1f ps (gain %.1f ps)" [$net getName] $trial $slack_before \
        $best_slack [expr {$best_slack - $slack_before}]]
    } else {
      lappend lines "    kept where it was"
    }
  }
  estimate_parasitics -placement
  lappend lines "gates moved: $moved"
  set file [open $report_file w]
  puts $file [join $lines \n]
  close $file
  puts [lindex $lines end]
}

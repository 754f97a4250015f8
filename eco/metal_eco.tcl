# Release 1.1 metal-only ECO on the 1.0 final database: PERR_LOG.OVERFLOW for two banks
# The gates are built from spare cells, as eco/perr_overflow.rst draws them. No cell is added,
# removed, moved or resized, and only the nets whose pins change are rerouted.
source [file join [file dirname [info script]] .. flow settings.tcl]
set start [setting_from_env ECO_START $root/build/stlb/final.odb]

set_thread_count $threads
read_libraries {ss ff}
read_db $start
source $rc_file
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc find_one {pattern} {
  set found [lmap inst [$::block getInsts] { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
  if {[llength $found] != 1} { error "eco: [llength $found] instances match $pattern, one expected" }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: [$inst getName]/$pin has no net" }
  return [$iterm getNet]
}

# Cells of the change
# The log's overflow flop, each bank's error flop (scan flops give QN only) and the synchronized
# core reset. Register names are kept from synthesis, so each is found by its RTL name.
set overflow_flop [find_one {u_csr.perr_overflow$*}]
set bank_flops [list [find_one {g_bank\\\[0\\\].u_bank.perr_valid$*}] [find_one {g_bank\\\[1\\\].u_bank.perr_valid$*}]]
set reset_flop [find_one {core_rst_q_n$*}]
set old_d [pin_net $overflow_flop D]
set bank_error_n [lmap flop $bank_flops { pin_net $flop QN }]
puts "eco: overflow flop [$overflow_flop getName], D net [$old_d getName]"
puts "eco: bank error nets (low active) [lmap net $bank_error_n { $net getName }]"

# Core reset nets of the active-low polarity, through the reset flop's buffer and inverter tree
set reset_nets {}
set frontier [list [pin_net $reset_flop QN] 1]
while {[llength $frontier]} {
  set next {}
  foreach {net inverted} $frontier {
    if {!$inverted} { lappend reset_nets $net }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match spare_* [$inst getName]]} continue
      if {[regexp {^(INV|BUF)} $master -> kind]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
        }
      }
    }
  }
  set frontier $next
}
if {![llength $reset_nets]} { error "eco: no active-low core reset net found" }
puts "eco: [llength $reset_nets] active-low core reset nets"

# Spare islands
# A spare is free while every input is on its island's tie net and its output is open.
proc free_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie [$net getName]])} { return 0 }
  }
  return 1
}

# Nearest free spare of a master to a point
proc nearest_spare {master x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {![free_spare $inst]} continue
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  if {$best eq ""} { error "eco: no free $master spare left" }
  return [lindex $best 1]
}

set points [lmap flop [concat $bank_flops [list $overflow_flop]] { center $flop }]
set target_x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
set target_y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
set both_gate [nearest_spare NOR2x1_ASAP7_75t_L $target_x $target_y]
set overflow_gate [nearest_spare AO22x1_ASAP7_75t_L $target_x $target_y]

# Reset net with a pin nearest the AO22
lassign [center $overflow_gate] gate_x gate_y
set reset_net ""
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$reset_net eq "" || $distance < $reset_distance} {
      set reset_net $net
      set reset_distance $distance
    }
  }
}
puts "eco: spares [$both_gate getName] and [$overflow_gate getName], reset net [$reset_net getName]\
  ([format %.1f [expr {double($reset_distance) / $dbu}]] um from the AO22)"

# Timing of the change's paths before the ECO
proc extract {spef} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

proc report_eco_paths {file title} {
  set channel [open $file a]
  puts $channel "== $title"
  close $channel
  foreach corner {ss ff} {
    foreach {delay kind} {max setup min hold} {
      set channel [open $file a]
      puts $channel "-- $corner $kind, to the overflow flop"
      close $channel
      report_checks -corner $corner -path_delay $delay -to [$::overflow_flop getName]/D -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $file
      foreach flop $::bank_flops {
        set channel [open $file a]
        puts $channel "-- $corner $kind, from [$flop getName]"
        close $channel
        report_checks -corner $corner -path_delay $delay -from [$flop getName]/CLK -digits 1 >> $file
      }
    }
  }
}

set report $reports/eco_paths.txt
file delete $report
extract $results/start.spef
report_eco_paths $report "before the ECO (1.0 final database)"

# Connections
# NOR2 gives both = b0 & b1 from the flops' QN. AO22 gives D = both & rst_n | old_d & old_d,
# so the second pair carries the 1.0 next state unchanged and the reset still clears the flop.
set touched [dict create]
proc touch {net} { if {$net ne "NULL"} { dict set ::touched [$net getName] $net } }

proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

set both_net [odb::dbNet_create $block eco_perr_both]
set d_net [odb::dbNet_create $block eco_perr_overflow_d]
foreach gate [list $both_gate $overflow_gate] { $gate setDoNotTouch 0 }

global_route -start_incremental
reconnect $both_gate A [lindex $bank_error_n 0]
reconnect $both_gate B [lindex $bank_error_n 1]
reconnect $both_gate Y $both_net
reconnect $overflow_gate A1 $both_net
reconnect $overflow_gate A2 $reset_net
reconnect $overflow_gate B1 $old_d
reconnect $overflow_gate B2 $old_d
reconnect $overflow_gate Y $d_net
reconnect $overflow_flop D $d_net
foreach gate [list $both_gate $overflow_gate] { $gate setDoNotTouch 1 }

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets rerouted: [dict keys $touched]"

# Detailed route of the opened nets
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations
check_placement -verbose
drt::check_drc -output_file $reports/final_drc.rpt

# Record of the change
set channel [open $reports/eco_cells.txt w]
foreach gate [list $both_gate $overflow_gate] {
  lassign [center $gate] x y
  puts $channel [format "%-32s %-22s at %.3f %.3f" [$gate getName] [[$gate getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      puts $channel [format "  %-3s %s" [[$iterm getMTerm] getName] [[$iterm getNet] getName]]
    }
  }
}
puts $channel "[$overflow_flop getName]/D [$d_net getName]"
puts $channel "nets opened and rerouted: [dict size $touched]"
foreach name [lsort [dict keys $touched]] { puts $channel "  $name" }
close $channel
puts [exec cat $reports/eco_cells.txt]

# Final views
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $fill_masters $tap_master] $results/final.v
write_sdc $results/final.sdc
extract $results/final.spef
report_eco_paths $report "after the ECO"

set summary $reports/final.txt
report_design_area > $summary
report_worst_slack -max >> $summary
report_worst_slack -min >> $summary
report_tns >> $summary
report_check_types -max_slew -max_capacitance >> $summary

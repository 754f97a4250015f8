# Release 1.6: the EVENT 12 patch built into the 1.5 final database
source [file join [file dirname [info script]] .. flow settings.tcl]
set start_db $::env(ECO_START)
set patch_file $::env(ECO_PATCH)
set_thread_count $threads
read_libraries
read_db $start_db
source $rc_file
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} { source $::env(ECO_HOOKS) }
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix eco16
file mkdir $reports
set log [open $reports/eco_layout.txt w]
proc note {text} { puts $::log $text; puts $text; flush $::log }
proc pin_pattern {name} { string map {[ \\[ ] \\]} $name }
# The database keeps a bit select inside an instance name escaped (u_x\[3\]), as synthesis wrote
# the flat names, so the new registers and gate are named the same way.
proc db_name {name} { string map {[ \\[ ] \\]} $name }
proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} { set inst [$::block findInst $name] }
  return $inst
}

# Start cells, their places and wires
remove_fillers
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }] \
    [lmap bterm [$net getBTerms] { $bterm getName }]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_pins $net]
}
note "start: [dict size $start_insts] cells, [dict size $start_nets] nets"

# Feed of the new counter's gate: the tree net whose arrival at SS comes nearest the mean arrival
# at the twelve counter gates
set sibling_arrivals {}
foreach gate [$block getInsts] {
  if {![string match u_events.g_counter*.u_gate.u_icg [$gate getName]]} continue
  lappend sibling_arrivals [list $gate [get_property [get_pins [pin_pattern [$gate getName]]/CLK] arrival_max_rise]]
}
if {[llength $sibling_arrivals] != 12} { error "eco: [llength $sibling_arrivals] counter gates, expected 12" }
set mean_arrival [expr {[tcl::mathop::+ {*}[lmap item $sibling_arrivals { lindex $item 1 }]] / 12.0}]
set sibling ""
set best_gap 1e9
foreach item $sibling_arrivals {
  lassign $item gate arrival
  # A sibling whose gate drives its flops directly lends its buffering, none.
  set direct 1
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isSequential]} { set direct 0 }
  }
  if {!$direct} continue
  if {abs($arrival - $mean_arrival) < $best_gap} {
    set best_gap [expr {abs($arrival - $mean_arrival)}]
    set sibling $gate
  }
}
if {$sibling eq ""} { error "eco: no counter gate drives its flops directly" }
set gate_feed [[$sibling findITerm CLK] getNet]
note [format "gate feed: %s from %s, arrival %.1f ps against the mean %.1f ps of the twelve gates; cell %s" \
  [$gate_feed getName] [$sibling getName] [expr {[get_property [get_pins [pin_pattern [$sibling getName]]/CLK] arrival_max_rise] * 1.0}] \
  $mean_arrival [[$sibling getMaster] getName]]

# Patch: new cells, pins and rewired data pins, then the cells left without a load
global_route -start_incremental
set new_insts {}
set new_flops {}
set new_gates {}
set nets [dict create]
set deferred {}
set touched [dict create]
set ties 0
set patch [open $patch_file]
set lines [split [string trim [read $patch]] \n]
close $patch
proc master_of {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "eco: no cell $name" }
  return $master
}
proc new_net {name} {
  if {![dict exists $::nets $name]} {
    dict set ::nets $name [odb::dbNet_create $::block $name]
  }
  dict get $::nets $name
}
proc tie_net {value} {
  set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
  set inst [odb::dbInst_create $::block [master_of $master] "$::prefix\_tie_$::ties"]
  set net [odb::dbNet_create $::block "$::prefix\_tie_net_$::ties"]
  incr ::ties
  [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
  lappend ::new_insts $inst
  return $net
}
proc resolve {spec} {
  set colon [string first : $spec]
  set kind [expr {$colon < 0 ? $spec : [string range $spec 0 $colon-1]}]
  set value [string range $spec $colon+1 end]
  switch -- $kind {
    new { return [new_net $value] }
    net {
      set net [$::block findNet $value]
      if {$net eq "NULL"} { error "eco: no net $value" }
      return $net
    }
    pin {
      set slash [string last / $spec]
      set inst [find_inst [string range $spec 4 $slash-1]]
      if {$inst eq "NULL"} { error "eco: no cell for $spec" }
      set iterm [$inst findITerm [string range $spec $slash+1 end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no net at $spec" }
      return [$iterm getNet]
    }
    port {
      set bterm [$::block findBTerm $value]
      if {$bterm eq "NULL"} { error "eco: no port $value" }
      return [$bterm getNet]
    }
    const { return [tie_net $value] }
    gate { return [new_net "$::prefix\_gclk"] }
    default { return "" }
  }
}
proc connect {inst pin spec} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
  set net [resolve $spec]
  if {$net eq ""} {
    lappend ::deferred [list $inst $pin $spec]
    return
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

foreach line $lines {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    cell { lappend new_insts [odb::dbInst_create $block [master_of [lindex $fields 2]] [lindex $fields 1]] }
    flop {
      set inst [odb::dbInst_create $block [master_of [scan_twin [lindex $fields 2]]] [db_name [lindex $fields 1]]]
      lappend new_insts $inst
      lappend new_flops $inst
    }
    gate {
      set inst [odb::dbInst_create $block [$sibling getMaster] [db_name [lindex $fields 1]]]
      lappend new_insts $inst
      lappend new_gates $inst
    }
  }
}
set removed 0
foreach line $lines {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    pin - rewire {
      set inst [find_inst [lindex $fields 1]]
      if {$inst eq "NULL"} { error "eco: no cell [lindex $fields 1]" }
      connect $inst [lindex $fields 2] [lindex $fields 3]
    }
  }
}
foreach line $lines {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "remove"} continue
  set inst [find_inst [lindex $fields 1]]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [lindex $fields 2]} {
    error "eco: cell [lindex $fields 1] ([lindex $fields 2]) to remove is not in the database as listed"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
  odb::dbInst_destroy $inst
  incr removed
}
set dead_nets 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr dead_nets
  }
}
note "patch: [llength $new_insts] cells added ([llength $new_flops] registers, [llength $new_gates] clock gates, $ties ties), $removed removed, $dead_nets nets left without pins removed"

# Placement: each new cell at the centre of the cells that it connects to, start cells first,
# then legalized with every start cell locked
proc centre {inst places} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 64} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      set name [$cell getName]
      if {[dict exists $places $name]} {
        lassign [dict get $places $name] px py
      } elseif {[dict exists $::start_insts $name]} {
        lassign [$cell getLocation] px py
      } else {
        continue
      }
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found px py
      if {!$found} continue
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      incr count
    }
  }
  if {$count == 0} { return "" }
  list [expr {round($x / $count)}] [expr {round($y / $count)}]
}
set eco_global_placement [setting_from_env ECO_GLOBAL_PLACEMENT 1]
set eco_place_density 0.85
set places [dict create]
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $new_insts {
    set place [centre $inst $places]
    if {$place ne ""} { dict set places [$inst getName] $place }
  }
}
set unplaced [lmap inst $new_insts { expr {[dict exists $places [$inst getName]] ? [continue] : [$inst getName]} }]
if {[llength $unplaced]} { error "eco: no place for [llength $unplaced] new cells, such as [lindex $unplaced 0]" }
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
foreach name [dict keys $start_insts] {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst isPlaced] && ![$inst isFixed]} { $inst setPlacementStatus LOCKED }
}
# The centres put a cone's cells nearly on one point. Global placement of the new cells alone,
# from the centres, spreads them by their wires before the legalizer fits them into free sites.
if {$eco_global_placement} {
  global_placement -skip_initial_place -density $eco_place_density -skip_io
}
detailed_placement
proc unlock_start {} {
  dict for {name state} $::start_insts {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus [lindex $state 3] }
  }
}
unlock_start
set moved 0
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] px py
  set moved [expr {max($moved, abs($px - $x) + abs($py - $y))}]
}
note [format "placement: %d new cells legalized, largest move from the centre %.2f um" [llength $new_insts] [expr {$moved / double($dbu)}]]

# Nearest start cell of a kind, by a filter on its pin
proc nearest {inst filter} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach iterm [$::block getITerms] {
    set other [$iterm getInst]
    if {![dict exists $::start_insts [$other getName]]} continue
    if {![{*}$filter $iterm]} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $iterm
    }
  }
  return $best
}

# Scan enable: every new pin on the leaf net of the scan_en tree that serves its neighbours
set scan_enable_port_net [[$block findBTerm scan_en] getNet]
proc is_scan_enable_leaf {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SE" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $::scan_enable_port_net}
}
# Clock leaf: a start flop clocked straight from a tree buffer of core_clk
proc is_clock_leaf {iterm} {
  if {[[$iterm getMTerm] getName] ne "CLK" || ![[[$iterm getInst] getMaster] isSequential]} { return 0 }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 0 }
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      if {![string match clkbuf_leaf_* [[$driver getInst] getName]]} { return 0 }
      return [ungated_from_core_clk $net]
    }
  }
  return 0
}
# A leaf net that reaches core_clk through tree buffers alone, with no clock gate on the way
proc ungated_from_core_clk {net} {
  set name [$net getName]
  if {![dict exists $::ungated $name]} { dict set ::ungated $name [trace_to_core_clk $net] }
  dict get $::ungated $name
}
set ungated [dict create]
proc trace_to_core_clk {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "core_clk"}] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return 0 }
    set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} { return 0 }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}
set scan_lines {}
foreach inst $new_flops {
  set leaf [nearest $inst is_scan_enable_leaf]
  if {$leaf eq ""} { error "eco: no scan_en leaf near [$inst getName]" }
  connect $inst SE "net:[[$leaf getNet] getName]"
  lappend scan_lines "[$inst getName]/SE on [[$leaf getNet] getName] of [[$leaf getInst] getName]"
}

# The deferred pins: scan enable and clocks
set gate_clock [new_net "$prefix\_gclk"]
foreach item $deferred {
  lassign $item inst pin spec
  set iterm [$inst findITerm $pin]
  switch -glob -- $spec {
    scan_en {
      set leaf [nearest $inst is_scan_enable_leaf]
      $iterm connect [$leaf getNet]
      dict set touched [[$leaf getNet] getName] 1
      lappend scan_lines "[$inst getName]/$pin on [[$leaf getNet] getName] of [[$leaf getInst] getName]"
    }
    clock:core_clk {
      if {$inst in $new_gates} {
        $iterm connect $gate_feed
        dict set touched [$gate_feed getName] 1
      } else {
        set leaf [nearest $inst is_clock_leaf]
        $iterm connect [$leaf getNet]
        dict set touched [[$leaf getNet] getName] 1
        note "clock: [$inst getName] on [[$leaf getNet] getName] beside [[$leaf getInst] getName]"
      }
    }
    default { error "eco: pin [$inst getName]/$pin has an unknown net $spec" }
  }
}
foreach gate $new_gates { [$gate findITerm GCLK] connect $gate_clock }
note "clock: [llength $new_gates] gate on [$gate_feed getName], [llength [$gate_clock getITerms]] pins on [$gate_clock getName]"
set sibling_clock [[$sibling findITerm GCLK] getNet]
$gate_clock setSigType [$sibling_clock getSigType]
if {[$sibling_clock getNonDefaultRule] ne "NULL"} { $gate_clock setNonDefaultRule [$sibling_clock getNonDefaultRule] }
foreach line $scan_lines { note "scan enable: $line" }

# Scan chains as stitched, traced from each scan_in port
proc chain_step {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
        set inst [$iterm getInst]
        set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
        set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $outputs] == 1 && [llength $inputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend next_frontier [[lindex $outputs 0] getNet]
        }
      }
    }
    set frontier $next_frontier
  }
  return ""
}
proc trace_chains {} {
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set flops {}
    set flop [chain_step [[$::block findBTerm "scan_in\[$chain\]"] getNet]]
    while {$flop ne "" && [llength $flops] < 4000} {
      lappend flops $flop
      set flop [chain_step [[$flop findITerm QN] getNet]]
    }
    lappend chains $flops
  }
  return $chains
}
set chain_of [dict create]
set chain_index 0
foreach flops [trace_chains] {
  foreach flop $flops { dict set chain_of [$flop getName] $chain_index }
  incr chain_index
}

# New flops go into the chain before the nearest start flop of the same clock leaf, and the
# counter's flops, whose leaf is new, as one run before the nearest start flop of chains 0 to 6.
proc insert_before {target flops} {
  set si [$target findITerm SI]
  set net [$si getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    dict set ::touched [$net getName] 1
    set net [[$flop findITerm QN] getNet]
  }
  $si disconnect
  $si connect $net
  dict set ::touched [$net getName] 1
}
proc on_core_chain {iterm} {
  set inst [$iterm getInst]
  expr {[[$iterm getMTerm] getName] eq "SI" && [dict exists $::chain_of [$inst getName]] &&
        [dict get $::chain_of [$inst getName]] < $::scan_core_chains}
}
set leaf_net ""
proc on_leaf {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "SI" || ![dict exists $::chain_of [$inst getName]]} { return 0 }
  expr {[[$inst findITerm CLK] getNet] eq $::leaf_net}
}
set chain_lines {}
set counter_flops {}
foreach flop $new_flops {
  set leaf_net [[$flop findITerm CLK] getNet]
  if {$leaf_net eq $gate_clock} {
    lappend counter_flops $flop
    continue
  }
  set target [nearest $flop on_leaf]
  if {$target eq ""} { set target [nearest $flop on_core_chain] }
  set target [$target getInst]
  insert_before $target [list $flop]
  lappend chain_lines "[$flop getName] before [$target getName] on chain [dict get $chain_of [$target getName]]"
}
if {[llength $counter_flops]} {
  # the run starts at the flop nearest the start flop that it joins, and goes on to the nearest
  set first [lindex $counter_flops 0]
  set target [[nearest $first on_core_chain] getInst]
  lassign [$target getLocation] x y
  set order {}
  set left $counter_flops
  while {[llength $left]} {
    set best ""
    set best_distance 1e18
    foreach flop $left {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} { set best $flop; set best_distance $distance }
    }
    lappend order $best
    lassign [$best getLocation] x y
    set left [lsearch -all -inline -not -exact $left $best]
  }
  insert_before $target [lreverse $order]
  lappend chain_lines "[llength $order] counter flops before [$target getName] on chain [dict get $chain_of [$target getName]]"
}
foreach line $chain_lines { note "scan chain: $line" }
set chain_report [open $reports/scan_order.txt w]
set chain_index 0
foreach flops [trace_chains] {
  set last [lindex $flops end]
  puts $chain_report "chain $chain_index: [llength $flops] flops, ends at [pin_pattern [$last getName]]"
  note "chain $chain_index: [llength $flops] flops"
  incr chain_index
}
close $chain_report

# ECO placement, before any wire of the change
proc report_timing_to {file title} {
  set out [open $file a]
  puts $out "== $title"
  close $out
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_tns >> $file
  report_check_types -max_slew -max_capacitance >> $file
}
global_connect
write_db $results/8_eco_place.odb
write_def $results/8_eco_place.def
set timing_report $reports/eco_timing.txt
file delete $timing_report
estimate_parasitics -placement
report_timing_to $timing_report "ECO placement, wires estimated from placement"

# Wires of the changed nets are taken off, and the router routes them again.
proc unroute_touched {} {
  set count 0
  foreach name [dict keys $::touched] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr count
  }
  return $count
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
  }
}
note "route: [unroute_touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc_1.rpt -droute_end_iter $route_iterations
write_db $results/8_eco_route.odb

proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::results/eco.spef
  read_spef $::results/eco.spef
}
extract_for_timing
report_timing_to $timing_report "after the first route, extracted"

# Repair in both modes with 1.5's margins. Start cells are not touched, so repair buffers the new
# paths and resizes only new cells.
proc cell_type {inst} { regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} }
proc snapshot {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [cell_type $inst] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}
proc touch_changed {before} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [cell_type $inst] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set ::touched [[$iterm getNet] getName] 1 }
    }
  }
  foreach name [dict keys $before] {
    if {[$::block findInst $name] eq "NULL"} { note "repair removed $name" }
  }
}
set repair_rounds 4
set start_cells [lmap name [dict keys $start_insts] { expr {[$block findInst $name] eq "NULL" ? [continue] : [$block findInst $name]} }]
proc hold_start_cells {hold} {
  foreach inst $::start_cells { $inst setDoNotTouch $hold }
}
# Rounds of repair and reroute on the extracted wires, until setup and hold hold or a round
# gains nothing
remove_fillers
set last_slack [sta::worst_slack_cmd max]
for {set round 1} {$round <= $repair_rounds} {incr round} {
  set before [snapshot]
  set touched [dict create]
  global_route -start_incremental
  hold_start_cells 1
  if {$round == 1} { repair_design_with_scan_enable -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin }
  if {[sta::worst_slack_cmd max] < 0} { repair_timing -setup -setup_margin $setup_margin }
  if {[sta::worst_slack_cmd min] < $eco_hold_margin} { repair_timing -hold -hold_margin $eco_hold_margin }
  # The shift mode is read over the functional one: its clocks and port budgets replace those of
  # the functional mode, and scan_en, held at 0 there, switches.
  read_sdc $root/constraints/stlb_shift.sdc
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  if {[sta::worst_slack_cmd min] < $eco_hold_margin} { repair_timing -hold -hold_margin $eco_hold_margin }
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
  hold_start_cells 0
  foreach inst $start_cells { if {[$inst isPlaced] && ![$inst isFixed]} { $inst setPlacementStatus LOCKED } }
  detailed_placement
  unlock_start
  touch_changed $before
  set count [unroute_touched]
  note "repair round $round: $count nets routed again"
  global_route -end_incremental
  if {$count == 0} break
  detailed_route -output_drc $reports/eco_drc_repair_$round.rpt -droute_end_iter $route_iterations
  extract_for_timing
  set slack [sta::worst_slack_cmd max]
  note [format "repair round %d: worst setup %.1f ps, hold %.1f ps" $round [expr {$slack * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  if {$slack >= 0 || $slack <= $last_slack} break
  set last_slack $slack
}
report_timing_to $timing_report "after repair in both modes, extracted"

# Skew trim and SRAM tap trim again on the extracted wires, since the reroute moves tree wires
source $root/flow/clock_skew_trim.tcl
source $root/flow/sram_trim.tcl
set sram_trim_keep_width 1
set before [snapshot]
set touched [dict create]
global_route -start_incremental
trim_clock_skew $reports/eco_clock_trim.txt
trim_sram_taps $reports/eco_sram_trim.txt
foreach inst $start_cells { if {[$inst isPlaced] && ![$inst isFixed]} { $inst setPlacementStatus LOCKED } }
detailed_placement
unlock_start
touch_changed $before
set count [unroute_touched]
note "trims: $count nets routed again"
global_route -end_incremental
if {$count > 0} {
  detailed_route -output_drc $reports/eco_drc_3.rpt -droute_end_iter $route_iterations
}
filler_placement $fill_masters
global_connect
extract_for_timing
report_timing_to $timing_report "final, extracted"

# Cells and nets against the start
set added 0
set resized {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} continue
  if {![dict exists $start_insts $name]} { incr added; continue }
  lassign [dict get $start_insts $name] master location orient
  if {$master ne [[$inst getMaster] getName]} { lappend resized "$name $master -> [[$inst getMaster] getName]" }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
    note "moved: $name $master from $location to [$inst getLocation]"
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} { incr rerouted }
}
note "against the start: $added cells added, [llength $resized] resized, $moved moved, $removed removed by the patch, $rerouted nets with new or changed pins"
foreach line $resized { note "resized: $line" }

# Start cells that the frozen comparison will find changed, each with its reason
proc plain {name} { string map {\\ {}} $name }
set changes {}
foreach line $lines {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "remove"} { lappend changes "removed [plain [lindex $fields 1]] the patch removes it with the old cone of [lindex $fields 3]" }
}
foreach inst $new_flops { lappend changes "register [plain [$inst getName]] new register of the change" }
foreach inst $new_gates { lappend changes "gate [plain [$inst getName]] clock gate of the new counter" }
foreach line $resized {
  lassign $line name from arrow to
  lappend changes "resized [plain $name] trim of the tree after the reroute, $from to $to"
}
set fed {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![dict exists $start_nets [$net getName]]} continue
  if {[dict get $start_nets [$net getName]] eq [net_pins $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $start_insts [[$iterm getInst] getName]]} {
      lappend changes "sinks [plain [[$iterm getInst] getName]] drives new clock pins of the change on [plain [$net getName]]"
    }
  }
}
set channel [open $reports/eco_frozen_changes.txt w]
puts $channel [join $changes \n]
close $channel
note "frozen changes: [llength $changes] start cells in $reports/eco_frozen_changes.txt"
close $log
write_checkpoint 7_eco

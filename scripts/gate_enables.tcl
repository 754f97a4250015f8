# Setup slack of the SRAM clock gates' enables at SS (GATE_CHECKPOINT, default 4_place)
source [file join [file dirname [info script]] .. flow settings.tcl]
set checkpoint [setting_from_env GATE_CHECKPOINT 4_place]
load_checkpoint $checkpoint [list ss]
set block [ord::get_db_block]
set routed [regexp {^(6|7|final)} $checkpoint]
set placed [regexp {^4} $checkpoint]
if {!$placed} {
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
}
if {$routed} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $reports/gate_enables.spef
  read_spef $reports/gate_enables.spef
} else {
  estimate_parasitics -placement
}

# Gates in front of the macros
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} continue
  set net [[$inst findITerm clk] getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "gate_enables: the clock of [$inst getName] does not come from a clock gate"
  }
  lappend gates [list [$inst getName] [$gate getName]]
}
if {[llength $gates] != 20} { error "gate_enables: [llength $gates] SRAM gates found, 20 expected" }

# Before the tree every clock pin is ideal. The gate's clock will arrive early by the designed
# offset and the gate's delay, so the placed figure is also given with that much taken off.
set registers [all_registers -clock_pins]
proc enable_slack {from to} {
  set path [find_timing_paths -from $from -to $to -path_delay max]
  if {$path eq ""} { return [list "" ""] }
  list [get_property $path slack] [get_full_name [get_property $path startpoint]]
}

set lines [list [format "checkpoint %s at SS, %d SRAM clock gates, slack in ps" $checkpoint [llength $gates]]]
if {$placed} {
  lappend lines "ideal clocks: the early column takes $sram_gate_early_estimate ps off for the gate's early clock"
  lappend lines [format "%-52s %8s %8s  %-36s %8s %8s  %s" macro registers early "register start" ports early "port start"]
} else {
  lappend lines [format "%-52s %8s  %-36s %8s  %s" macro registers "register start" ports "port start"]
}
set early [expr {$placed ? $sram_gate_early_estimate : 0}]
set worst ""
foreach entry $gates {
  lassign $entry macro gate
  set enable [get_pins [string map {[ \\[ ] \\]} $gate]/ENA]
  lassign [enable_slack $registers $enable] register_slack register_start
  lassign [enable_slack [all_inputs] $enable] port_slack port_start
  if {$register_slack eq ""} { error "gate_enables: no timed path from a register ends at $gate/ENA" }
  # The functional mode holds scan_en at 0, so no input reaches an enable there.
  if {$port_slack eq ""} {
    set port_figures [list - -]
    set port_start "no input reaches the enable"
  } else {
    set port_figures [list [format %.1f $port_slack] [format %.1f [expr {$port_slack - $early}]]]
  }
  if {$placed} {
    lappend lines [format "%-52s %8.1f %8.1f  %-36s %8s %8s  %s" $macro $register_slack \
      [expr {$register_slack - $early}] $register_start {*}$port_figures $port_start]
  } else {
    lappend lines [format "%-52s %8.1f  %-36s %8s  %s" $macro $register_slack $register_start \
      [lindex $port_figures 0] $port_start]
  }
  set figures [list [expr {$register_slack - $early}]]
  if {$port_slack ne ""} { lappend figures [expr {$port_slack - $early}] }
  foreach figure $figures {
    if {$worst eq "" || $figure < $worst} { set worst $figure }
  }
}
lappend lines [format "%s worst enable slack %.1f ps" [expr {$worst >= 0 ? "PASS" : "FAIL"}] $worst]

set file [open $reports/gate_enables_$checkpoint.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$worst < 0} { error "gate_enables: an enable path misses setup" }

# core_clk insertion delay, skew and SRAM clock offsets at one corner (CLOCK_CORNER: ss, tt or ff)
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner [setting_from_env CLOCK_CORNER ss]
set checkpoint [setting_from_env CLOCK_CHECKPOINT final]
load_checkpoint $checkpoint [list $corner]
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
if {[regexp {^(6|7|final)} $checkpoint]} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $reports/clock_report_$corner.spef
  read_spef $reports/clock_report_$corner.spef
} else {
  estimate_parasitics -placement
}

# Arrivals at every core_clk sink
# Late arrivals throughout, derates included, so the skew is that of the tree and not the spread
# between the early and late derates.
set flops {}
set srams {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} continue
  if {"core_clk" ni [get_property [get_property $pin clocks] name]} continue
  lappend flops [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
foreach pin [get_pins -hierarchical */clk] {
  if {[get_property [get_property $pin instance] ref_name] ni $macro_masters} continue
  lappend srams [list [get_full_name $pin] [get_property $pin arrival_max_rise]]
}
if {![llength $flops] || ![llength $srams]} { error "clock_report: no core_clk sinks found" }

set latest [tcl::mathfunc::max {*}[lmap flop $flops { lindex $flop 1 }] {*}[lmap sram $srams { lindex $sram 1 }]]
set flop_latest [tcl::mathfunc::max {*}[lmap flop $flops { lindex $flop 1 }]]
set flop_earliest [tcl::mathfunc::min {*}[lmap flop $flops { lindex $flop 1 }]]
set skew [expr {$flop_latest - $flop_earliest}]

# Limits by corner: the aim of the clock plan at SS, the mission's caps at TT and FF
set insertion_limit [dict get $clock_insertion_limits $corner]
set skew_limit [dict get $clock_skew_limits $corner]

set lines {}
set failures 0
lappend lines [format "corner %s, checkpoint %s, %d flops and %d SRAM clock pins on core_clk" $corner $checkpoint \
  [llength $flops] [llength $srams]]
set ok [expr {$latest <= $insertion_limit}]
incr failures [expr {!$ok}]
lappend lines [format "%s insertion delay %.1f ps (limit %d)" [expr {$ok ? "PASS" : "FAIL"}] $latest $insertion_limit]
set ok [expr {$skew <= $skew_limit}]
incr failures [expr {!$ok}]
lappend lines [format "%s skew over the flops %.1f ps, %.1f to %.1f (limit %d)" [expr {$ok ? "PASS" : "FAIL"}] \
  $skew $flop_earliest $flop_latest $skew_limit]

# SRAM offsets against the registers that drive each macro's address
# The designed offset is -50 ps. Its tolerance is held at SS and reported at the other corners.
set offset_check [expr {$corner eq "ss"}]
lappend lines [format "%-60s %8s %8s %8s %8s" "SRAM clock pin" arrival drivers offset error]
set worst_error 0.0
foreach sram $srams {
  lassign $sram name arrival
  set pattern [string map {[ \\[ ] \\]} [file dirname $name]]
  set drivers {}
  foreach start [get_fanin -to [get_pins $pattern/addr_in*] -startpoints_only] {
    if {[get_property $start is_register_clock]} { lappend drivers [get_property $start arrival_max_rise] }
  }
  if {![llength $drivers]} { error "clock_report: no registers drive the address of $name" }
  set mean [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
  set offset [expr {$arrival - $mean}]
  set error [expr {$offset + $sram_clock_offset}]
  if {abs($error) > abs($worst_error)} { set worst_error $error }
  lappend lines [format "%-60s %8.1f %8.1f %8.1f %8.1f" $name $arrival $mean $offset $error]
}
set ok [expr {!$offset_check || abs($worst_error) <= $sram_offset_tolerance}]
incr failures [expr {!$ok}]
lappend lines [format "%s worst SRAM offset error %.1f ps against -%d ps (tolerance %d ps%s)" \
  [expr {$offset_check ? ($ok ? "PASS" : "FAIL") : "REPORT"}] $worst_error $sram_clock_offset $sram_offset_tolerance \
  [expr {$offset_check ? "" : ", held at SS only"}]]

# Register clock gates: the mean arrival of each gate's flops against the mean of every flop, with
# the gates more than the SRAM tolerance away named
source $root/flow/clock_skew_trim.tcl
set all_mean [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 1 }]] / [llength $flops]}]
set branch_lines {}
set worst_branch 0.0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match *u_sram.u_clock_gate* [$inst getName]]} continue
  set gated [lmap pin [flops_under $inst] { expr {"core_clk" in [get_property [get_property $pin clocks] name] ? $pin : [continue]} }]
  if {![llength $gated]} continue
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $gated { get_property $pin arrival_max_rise }]] / [llength $gated]}]
  set away [expr {$mean - $all_mean}]
  if {abs($away) > abs($worst_branch)} { set worst_branch $away }
  if {abs($away) > $sram_offset_tolerance} {
    lappend branch_lines [format "  %-56s %4d flops, mean %.1f ps, %+.1f ps from the mean" [$inst getName] [llength $gated] $mean $away]
  }
}
lappend lines [format "REPORT register clock gates: worst branch mean %+.1f ps from the mean of every flop (%.1f ps), %d beyond %d ps" \
  $worst_branch $all_mean [llength $branch_lines] $sram_offset_tolerance]
lappend lines {*}$branch_lines

set file [open $reports/clock_report_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failures} { error "clock_report: $failures limits missed at $corner" }

# Setup slack at SS in our extraction against sign-off's, endpoint by endpoint, by endpoint group
source [file join [file dirname [info script]] .. flow settings.tcl]
set mode [setting_from_env DIAG_MODE func]
set signoff_timing [setting_from_env DIAG_SIGNOFF ""]
if {$mode ni {func shift}} { error "endpoint_compare: unknown mode $mode" }
set signoff_table $signoff_timing/$mode/SS/sta.tsv
if {![file exists $signoff_table]} { error "endpoint_compare: no sign-off table $signoff_table" }
set worst_count 20
# Endpoints within this of zero in our extraction are those that a setup repair to a margin can reach
set near_window 100

# load_checkpoint reads the SDC named here, so the mode's own takes the functional one's place.
set sdc_func $root/constraints/stlb_$mode.sdc
load_checkpoint final [list ss]
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $reports/endpoint_compare.spef
read_spef $reports/endpoint_compare.spef

# Constraints once the wires are in, so the port budgets' reference arrival is the extracted one
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]

# The database keeps the backslashes of escaped names, the timer's names have none. Both tables
# are keyed by the timer's form.
proc plain {name} { string map {\\ {}} $name }

proc endpoint_group {pin} {
  if {[$pin is_top_level_port]} { return "output ports" }
  set master [[[$pin instance] cell] name]
  set name [$pin port_name]
  if {[string match fakeram* $master]} { return "SRAM inputs" }
  if {[string match ICG* $master]} { return "clock-gate enables" }
  if {$name in {D SI}} { return "register data pins" }
  return "other"
}

# Our worst slack at each endpoint, over its path groups
set ours [dict create]
set groups [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 10000000] {
  set pin [$end pin]
  set name [plain [get_full_name $pin]]
  set slack [expr {[$end slack] * 1e12}]
  if {[dict exists $ours $name] && [dict get $ours $name] <= $slack} continue
  dict set ours $name $slack
  dict set groups $name [endpoint_group $pin]
}

# Sign-off's, likewise
set signoff [dict create]
set signoff_reference ""
set channel [open $signoff_table r]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference" && [lindex $fields 1] eq "core_clk"} {
    set signoff_reference [format "%s at %.1f ps" [lindex $fields 2] [expr {[lindex $fields 3] * 1e3}]]
  }
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} continue
  set name [plain [lindex $fields 5]]
  set slack [expr {[lindex $fields 4] * 1e3}]
  if {[dict exists $signoff $name] && [dict get $signoff $name] <= $slack} continue
  dict set signoff $name $slack
}
close $channel

# Pairs
set group_names {"register data pins" "SRAM inputs" "clock-gate enables" "output ports" "other"}
foreach group $group_names { set pairs($group) {} }
set unmatched {}
dict for {name slack} $signoff {
  if {![dict exists $ours $name]} {
    lappend unmatched $name
    continue
  }
  set ours_slack [dict get $ours $name]
  lappend pairs([dict get $groups $name]) [list $name $ours_slack $slack [expr {$slack - $ours_slack}]]
}
set only_ours [llength [lmap name [dict keys $ours] { expr {[dict exists $signoff $name] ? [continue] : $name} }]]

proc spread {values} {
  if {![llength $values]} { return [list 0 0.0 0.0 0.0] }
  list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]
}

set reference [lindex $core_clk_outside 3]
set lines [list [format "final layout %s, %s mode at SS, our extraction against %s" $results $mode $signoff_table]]
lappend lines [format "endpoints: sign-off %d, ours %d, compared %d, unmatched %d, ours only %d" [dict size $signoff] \
  [dict size $ours] [expr {[dict size $signoff] - [llength $unmatched]}] [llength $unmatched] $only_ours]
lappend lines [format "worst slack: sign-off %.1f ps, ours %.1f ps" [tcl::mathfunc::min {*}[dict values $signoff]] \
  [tcl::mathfunc::min {*}[dict values $ours]]]
lappend lines [format "core_clk port reference: ours %s, sign-off %s" \
  [expr {$reference eq "" ? "none" : [get_full_name $reference]}] $signoff_reference]
lappend lines "difference is sign-off minus ours, in ps"
lappend lines [format "%-20s %6s %7s %7s %7s   %-28s   %-23s %s" group count mean min max \
  "worst $worst_count of ours: mean min max" "ours under $near_window: n min" "ours at the worst"]
set table [list [join {group endpoint ours signoff difference} \t]]
foreach group $group_names {
  if {![llength $pairs($group)]} continue
  set sorted [lsort -real -index 1 $pairs($group)]
  set worst [lrange $sorted 0 $worst_count-1]
  lassign [spread [lmap pair $sorted { lindex $pair 3 }]] count mean low high
  lassign [spread [lmap pair $worst { lindex $pair 3 }]] worst_found worst_mean worst_low worst_high
  lassign [spread [lmap pair $sorted { expr {[lindex $pair 1] < $near_window ? [lindex $pair 3] : [continue]} }]] \
    near_count near_mean near_low
  lappend lines [format "%-20s %6d %7.1f %7.1f %7.1f   %8.1f %8.1f %8.1f     %6d %8s   %10.1f" $group $count $mean $low \
    $high $worst_mean $worst_low $worst_high $near_count [expr {$near_count ? [format %.1f $near_low] : "-"}] \
    [lindex $sorted 0 1]]
  foreach pair $sorted {
    lassign $pair name ours_slack signoff_slack difference
    lappend table [format "%s\t%s\t%.2f\t%.2f\t%.2f" $group $name $ours_slack $signoff_slack $difference]
  }
  set details($group) $worst
}

set channel [open $reports/endpoint_compare_$mode.txt w]
puts $channel [join $lines \n]
foreach group $group_names {
  if {![info exists details($group)]} continue
  puts $channel "\n=== $group: the $worst_count worst endpoints of ours"
  puts $channel [format "%-78s %8s %8s %8s" endpoint ours sign-off difference]
  foreach pair $details($group) {
    lassign $pair name ours_slack signoff_slack difference
    puts $channel [format "%-78s %8.1f %8.1f %8.1f" $name $ours_slack $signoff_slack $difference]
  }
}
if {[llength $unmatched]} {
  puts $channel "\n=== sign-off endpoints not found in our timing"
  puts $channel [join [lrange [lsort $unmatched] 0 99] \n]
}
close $channel

set channel [open $reports/endpoint_compare_$mode.tsv w]
puts $channel [join $table \n]
close $channel
puts [join $lines \n]

if {[llength $unmatched] || ![dict size $signoff]} {
  puts "endpoint_compare: FAIL, [llength $unmatched] of [dict size $signoff] sign-off endpoints unmatched"
  exit 1
}

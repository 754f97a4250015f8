# Setup paths at SS sorted into classes by start and end (CLASS_CHECKPOINT, default final)
source [file join [file dirname [info script]] .. flow settings.tcl]
set checkpoint [setting_from_env CLASS_CHECKPOINT final]
set slack_window [setting_from_env CLASS_WINDOW 100000]
load_checkpoint $checkpoint [list ss]
set placed [regexp {^4} $checkpoint]
set routed [regexp {^(6|7|final)} $checkpoint]
if {$routed} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $reports/path_classes.spef
  read_spef $reports/path_classes.spef
} else {
  estimate_parasitics -placement
}

# The port budgets count from the mean clock arrival at the registers, so the SDC is read once the
# wires are in. Read before them, the reference came out a few ps early and every port class
# moved with it.
if {!$placed} {
  set ::clock_tree_built 1
  read_sdc $sdc_func
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] path_class_rules.tcl]

foreach class $classes {
  set failing($class) 0
  set total($class) 0.0
  set worst($class) ""
}

# Worst path of each endpoint within the window
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_window -unique_paths_to_endpoint]
set endpoints 0
set failing_all 0
set tns 0.0
foreach path $paths {
  set start_pin [get_property $path startpoint]
  set end_pin [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set slack [get_property $path slack]
  set class [path_class $start $end [pin_master $start_pin]]
  incr endpoints
  if {$slack < 0} {
    regsub -all {\[[0-9]+\]} [regsub {/[A-Za-z0-9_]+$} $end ""] {[*]} group
    regsub {\$_[A-Z0-9_]+_$} $group "" group
    set key [list $class $group]
    if {![info exists group_worst($key)] || $slack < $group_worst($key)} { set group_worst($key) $slack }
    incr group_count($key)
    incr failing($class)
    incr failing_all
    set total($class) [expr {$total($class) + $slack}]
    set tns [expr {$tns + $slack}]
  }
  if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack $start $end]
  }
}

set lines [list [format "checkpoint %s at SS, %s clocks, %d endpoints, worst path of each" $checkpoint \
  [expr {$placed ? "ideal" : "propagated"}] $endpoints]]
set wns [lindex [lsort -real [lmap class $classes { expr {$worst($class) eq "" ? [continue] : [lindex $worst($class) 0]} }]] 0]
lappend lines [format "WNS %.1f ps  TNS %.1f ps  failing endpoints %d" $wns $tns $failing_all]
lappend lines [format "%-22s %8s %10s %9s  %s" class failing "TNS ps" "worst ps" "worst path"]
foreach class $classes {
  if {$worst($class) eq ""} {
    lappend lines [format "%-22s %8d %10.1f %9s  %s" $class 0 0.0 "-" "none within the window"]
    continue
  }
  lassign $worst($class) slack start end
  lappend lines [format "%-22s %8d %10.1f %9.1f  %s -> %s" $class $failing($class) $total($class) $slack $start $end]
}

set file [open $reports/path_classes_$checkpoint.txt w]
puts $file [join $lines \n]
puts $file "\nfailing endpoints by register, worst first"
foreach key [lsort -command {apply {{a b} { expr {$::group_worst($a) < $::group_worst($b) ? -1 : 1} }}} [array names group_worst]] {
  puts $file [format "%-22s %5d %9.1f  %s" [lindex $key 0] $group_count($key) $group_worst($key) [lindex $key 1]]
}
foreach class $classes {
  if {$worst($class) eq ""} continue
  lassign $worst($class) slack start end
  puts $file "\n=== $class: worst path"
  close $file
  report_checks -from [path_point $start] -to [path_point $end] -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 >> $reports/path_classes_$checkpoint.txt
  set file [open $reports/path_classes_$checkpoint.txt a]
}
close $file
puts [join $lines \n]

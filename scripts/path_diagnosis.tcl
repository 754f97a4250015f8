# Worst setup path of each class on a final layout at SS, taken apart into clock and data paths
source [file join [file dirname [info script]] .. flow settings.tcl]
load_checkpoint final [list ss]
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $reports/path_diagnosis.spef
read_spef $reports/path_diagnosis.spef

# Constraints once the wires are in, so the port budgets' reference arrival is the extracted one
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] path_class_rules.tcl]

# The functional constraints hold scan_en at 0, so its class never has a path in this mode.
set classes_without_paths {scan_en}
set tree_masters [concat $clock_buffers $clock_root_buffer $clock_gate_master]

# Leaves that the skew trim swapped, from the trim reports of this layout and of the layout it
# was built on
set trim_reports [setting_from_env DIAG_TRIM_REPORTS [glob -nocomplain $results/reports/*clock_trim.txt]]
set trimmed [dict create]
foreach file $trim_reports {
  set channel [open $file r]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s+(\S+)\s+(\S+)\s+->\s+(\S+)\s+flops} $line -> leaf from to]} { dict set trimmed $leaf $to }
  }
  close $channel
}

# Worst path of each class
foreach class $classes { set worst($class) "" }
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 100000 -unique_paths_to_endpoint]
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set start [get_full_name $start_pin]
  set finish [get_full_name [get_property $end endpoint]]
  set slack [expr {[$end slack] * 1e12}]
  set class [path_class $start $finish [pin_master $start_pin]]
  if {$worst($class) ne "" && $slack >= [lindex $worst($class) 0]} continue
  set worst($class) [list $slack $start $finish]
}

# A report line of a pin: numbers, edge, pin and master (or "in" and "out" at ports). A cell's
# output line carries its fanout and load, an input line only slew, wire delay and time.
proc read_report {text} {
  set side launch
  set path [dict create launch {} capture {} labels {}]
  foreach line [split $text \n] {
    if {$side eq "done"} break
    if {[regexp {^\s*([-0-9. ]+?)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$} $line -> numbers edge name master]} {
      set kind [expr {[llength $numbers] > 3 && $master ne "out" ? "cell" : "wire"}]
      set fanout [expr {[llength $numbers] == 5 ? [lindex $numbers 0] : ""}]
      dict lappend path $side [dict create name $name master $master edge [expr {$edge eq "^" ? "rise" : "fall"}] \
        kind $kind fanout $fanout delay [lindex $numbers end-1] time [lindex $numbers end]]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time clock]} {
      dict set path ${side}_edge $time
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line]} {
      set side capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time} $line]} {
      if {$side eq "capture"} { set side done }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[v^]\s+)?([a-z_][a-z_ ]*[a-z])\s*$} $line -> delay time label]} {
      if {$label eq "input external delay"} {
        dict lappend path launch [dict create name $label master "" edge "" kind external fanout "" delay $delay time $time]
      } else {
        dict set path labels $label $delay
      }
    }
  }
  return $path
}

proc label_value {path label} {
  if {![dict exists $path labels $label]} { return 0.0 }
  dict get $path labels $label
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { return $vt }
  return "-"
}

proc size_of {master} {
  if {[regexp {x([0-9]+(?:p[0-9]+)?f?)(?:DC)?_ASAP7} $master -> size]} { return x$size }
  return "-"
}

proc instance_of {pin} { regsub {/[^/]+$} $pin "" }

# Branch of a clock path: the last register gate it passes, and the leaf cell that drives the sink
proc clock_branch {points} {
  global tree_masters trimmed trim_reports
  set cells [lmap point $points { expr {[dict get $point kind] eq "cell" ? $point : [continue]} }]
  set sink [lindex $points end]
  set gate "-"
  set gate_master ""
  foreach point [lrange $cells 0 end-1] {
    if {[string match ICG* [dict get $point master]]} {
      set gate [instance_of [dict get $point name]]
      set gate_master [dict get $point master]
    }
  }
  if {![llength $cells] || [dict get $sink kind] ne "wire"} { return [list $gate $gate_master - "" port] }
  set leaf [instance_of [dict get [lindex $cells end] name]]
  set leaf_master [dict get [lindex $cells end] master]
  if {[string match ICG* $leaf_master] && $gate eq "-"} {
    set gate $leaf
    set gate_master $leaf_master
  }
  if {[dict exists $trimmed $leaf]} {
    set trim "trimmed"
  } elseif {[string match *u_clock_gate.u_icg $leaf]} {
    set trim "SRAM gate"
  } elseif {$leaf_master in $tree_masters} {
    set trim "tree master"
  } elseif {[llength $trim_reports]} {
    set trim "other master, not in the trim reports"
  } else {
    set trim "other master"
  }
  list $gate $gate_master $leaf $leaf_master $trim
}

# One path from start to end, as the timer reports it, taken apart
proc diagnose {class start finish} {
  global reports
  set found [find_timing_paths -from [path_point $start] -to [path_point $finish] -path_delay max]
  if {![llength $found]} { return "" }
  set end [lindex $found 0]
  set entry [dict create class $class start $start end $finish slack [expr {[$end slack] * 1e12}] \
    arrival [expr {[$end data_arrival_time] * 1e12}] required [expr {[$end data_required_time] * 1e12}] \
    crpr [expr {[$end crpr] * 1e12}]]

  set scratch $reports/path_diagnosis_scratch.txt
  report_checks -from [path_point $start] -to [path_point $finish] -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 4 > $scratch
  set channel [open $scratch r]
  set text [read $channel]
  close $channel
  file delete $scratch
  set channel [open $reports/path_diagnosis_paths.txt a]
  puts $channel "=== $class\n$text"
  close $channel
  set path [read_report $text]

  # Clock and data parts of the launch side: the data part starts at the input delay of a port or
  # at the startpoint's output
  set launch [dict get $path launch]
  set first -1
  for {set index [expr {[llength $launch] - 1}]} {$index >= 0} {incr index -1} {
    set point [lindex $launch $index]
    if {[dict get $point kind] eq "external" || [dict get $point name] eq $start} { set first $index }
  }
  if {$first < 0} { error "path_diagnosis: $start not found in the report of $class" }
  set launch_clock [lrange $launch 0 $first-1]
  set capture_clock [dict get $path capture]
  set launch_edge [dict get $path launch_edge]
  set capture_edge [dict get $path capture_edge]
  set launch_sink [lindex $launch_clock end]
  set capture_sink [lindex $capture_clock end]

  # Last pin that both clock paths share
  set split -1
  for {set index 0} {$index < min([llength $launch_clock], [llength $capture_clock])} {incr index} {
    if {[dict get [lindex $launch_clock $index] name] ne [dict get [lindex $capture_clock $index] name]} break
    set split $index
  }
  if {$split < 0} { error "path_diagnosis: the clock paths of $class share no pin" }
  set split_late [lindex $launch_clock $split]
  set split_early [lindex $capture_clock $split]

  # Data path
  set cells 0.0
  set wires 0.0
  set external 0.0
  set stages {}
  foreach point [lrange $launch $first end] {
    switch [dict get $point kind] {
      cell {
        set cells [expr {$cells + [dict get $point delay]}]
        lappend stages [list [instance_of [dict get $point name]] [dict get $point master] [dict get $point fanout] \
          [dict get $point delay]]
      }
      wire { set wires [expr {$wires + [dict get $point delay]}] }
      external { set external [dict get $point delay] }
    }
  }

  set report_crpr [label_value $path "clock reconvergence pessimism"]
  if {abs($report_crpr - [dict get $entry crpr]) > 0.01} {
    error "path_diagnosis: $class reports $report_crpr ps of CPPR against [dict get $entry crpr]"
  }
  dict set entry launch_clock $launch_clock
  dict set entry capture_clock $capture_clock
  dict set entry launch_edge $launch_edge
  dict set entry capture_edge $capture_edge
  dict set entry launch_arrival [expr {[dict get $launch_sink time] - $launch_edge}]
  dict set entry capture_arrival [expr {[dict get $capture_sink time] - $capture_edge}]
  dict set entry split [dict get $split_late name]
  dict set entry split_edge [dict get $split_late edge]
  dict set entry split_late [expr {[dict get $split_late time] - $launch_edge}]
  dict set entry split_early [expr {[dict get $split_early time] - $capture_edge}]
  dict set entry launch_unshared [expr {[dict get $launch_sink time] - [dict get $split_late time]}]
  dict set entry capture_unshared [expr {[dict get $capture_sink time] - [dict get $split_early time]}]
  dict set entry launch_branch [clock_branch $launch_clock]
  dict set entry capture_branch [clock_branch $capture_clock]
  dict set entry cells $cells
  dict set entry wires $wires
  dict set entry external $external
  dict set entry stages $stages
  dict set entry uncertainty [expr {0.0 - [label_value $path "clock uncertainty"]}]
  dict set entry setup [expr {0.0 - [label_value $path "library setup time"]}]
  dict set entry output_delay [expr {0.0 - [label_value $path "output external delay"]}]
  return $entry
}

proc point_exists {name} {
  expr {[llength [get_ports -quiet $name]] || [llength [get_pins -quiet $name]]}
}

proc clock_arrival {name edge side} {
  get_property [path_point $name] arrival_${side}_$edge
}

# Arrivals without the OCV derates, each side with its own early or late wires and pins. Runs last,
# because it takes the derates off.
proc add_nominal {entry} {
  set launch_sink [lindex [dict get $entry launch_clock] end]
  set capture_sink [lindex [dict get $entry capture_clock] end]
  set split [dict get $entry split]
  set edge [dict get $entry split_edge]
  set launch [clock_arrival [dict get $launch_sink name] [dict get $launch_sink edge] max]
  set capture [clock_arrival [dict get $capture_sink name] [dict get $capture_sink edge] min]
  dict set entry launch_nominal $launch
  dict set entry capture_nominal $capture
  dict set entry launch_unshared_nominal [expr {$launch - [clock_arrival $split $edge max]}]
  dict set entry capture_unshared_nominal [expr {$capture - [clock_arrival $split $edge min]}]
  dict set entry ocv [expr {([dict get $entry launch_unshared] - [dict get $entry launch_unshared_nominal]) \
    + ([dict get $entry capture_unshared_nominal] - [dict get $entry capture_unshared])}]
  return $entry
}

proc clock_table {points edge_time} {
  set lines {}
  set wire 0.0
  foreach point $points {
    if {[dict get $point kind] eq "wire"} {
      set wire [dict get $point delay]
      continue
    }
    set master [dict get $point master]
    lappend lines [format "    %-62s %-24s %5s %3s %7.1f %7.1f %8.1f" [instance_of [dict get $point name]] $master \
      [size_of $master] [vt_of $master] $wire [dict get $point delay] [expr {[dict get $point time] - $edge_time}]]
    set wire 0.0
  }
  set sink [lindex $points end]
  lappend lines [format "    %-62s %-24s %5s %3s %7.1f %7s %8.1f" [dict get $sink name] [dict get $sink master] "" "" \
    [expr {[dict get $sink kind] eq "wire" ? [dict get $sink delay] : 0.0}] "" [expr {[dict get $sink time] - $edge_time}]]
  return $lines
}

proc branch_text {branch} {
  lassign $branch gate gate_master leaf leaf_master trim
  set gate_text [expr {$gate eq "-" ? "no gate" : "gate $gate ($gate_master)"}]
  if {$leaf eq "-"} { return "$gate_text, no leaf (port)" }
  return "$gate_text, leaf $leaf ($leaf_master, $trim)"
}

proc entry_text {entry} {
  dict with entry {}
  set lines [list "=== $class"]
  lappend lines [format "path      %s -> %s" $start $end]
  lappend lines [format "slack     %.1f ps   data arrival %.1f ps   required %.1f ps" $slack $arrival $required]
  lappend lines [format "launch    %.1f ps at %s (late, %.1f without derate), %s" $launch_arrival \
    [dict get [lindex $launch_clock end] name] $launch_nominal [branch_text $launch_branch]]
  lappend lines [format "capture   %.1f ps at %s (early, %.1f without derate), %s" $capture_arrival \
    [dict get [lindex $capture_clock end] name] $capture_nominal [branch_text $capture_branch]]
  lappend lines [format "split     %s, late %.1f ps, early %.1f ps, late minus early %.1f ps" $split $split_late $split_early \
    [expr {$split_late - $split_early}]]
  lappend lines [format "unshared  launch %.1f ps (%.1f without derate), capture %.1f ps (%.1f without derate), OCV %.1f ps" \
    $launch_unshared $launch_unshared_nominal $capture_unshared $capture_unshared_nominal $ocv]
  lappend lines [format "clock     capture minus launch %.1f ps as timed, %.1f ps with the CPPR credit of %.1f ps" \
    [expr {$capture_arrival - $launch_arrival}] [expr {$capture_arrival - $launch_arrival + $crpr}] $crpr]
  lappend lines [format "check     uncertainty %.1f ps, setup %.1f ps, output delay %.1f ps" $uncertainty $setup $output_delay]
  lappend lines [format "data      %d stages, cells %.1f ps, wires %.1f ps, input delay %.1f ps" [llength $stages] $cells \
    $wires $external]
  lappend lines [format "    %-62s %-24s %5s %3s %7s %7s %8s" "launch clock" master size vt wire cell arrival]
  lappend lines {*}[clock_table $launch_clock $launch_edge]
  lappend lines [format "    %-62s %-24s %5s %3s %7s %7s %8s" "capture clock" master size vt wire cell arrival]
  lappend lines {*}[clock_table $capture_clock $capture_edge]
  lappend lines [format "    %-62s %-24s %3s %7s" "data path" master fan cell]
  foreach stage $stages { lappend lines [format "    %-62s %-24s %3s %7.1f" {*}$stage] }
  join $lines \n
}

set summary_columns {class slack arrival required launch_arrival launch_nominal launch_gate launch_leaf launch_leaf_master
  launch_trim capture_arrival capture_nominal capture_gate capture_leaf capture_leaf_master capture_trim split
  launch_unshared launch_unshared_nominal capture_unshared capture_unshared_nominal ocv crpr difference uncertainty setup
  output_delay external cells wires stages start end}

proc summary_row {entry} {
  dict with entry {}
  lassign $launch_branch launch_gate launch_gate_master launch_leaf launch_leaf_master launch_trim
  lassign $capture_branch capture_gate capture_gate_master capture_leaf capture_leaf_master capture_trim
  set difference [expr {$capture_arrival - $launch_arrival}]
  set stages [llength $stages]
  set row {}
  foreach column $::summary_columns {
    set value [set $column]
    if {[string is double -strict $value] && ![string is integer -strict $value]} { set value [format %.3f $value] }
    lappend row $value
  }
  join $row \t
}

proc summary_line {entry} {
  dict with entry {}
  format "%-22s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %3d  %s (%s) / %s (%s)" $class $slack \
    $launch_arrival $capture_arrival [expr {$capture_arrival - $launch_arrival}] $launch_unshared $capture_unshared $ocv \
    $crpr $cells $wires [llength $stages] [lindex $launch_branch 2] [lindex $launch_branch 4] [lindex $capture_branch 2] \
    [lindex $capture_branch 4]
}

# This layout's worst paths, then those of other layouts (DIAG_PATHS, their path_diagnosis.tsv) where
# both ends are still here
close [open $reports/path_diagnosis_paths.txt w]
set missing {}
foreach class $classes {
  if {$worst($class) eq ""} {
    if {$class ni $classes_without_paths} { lappend missing $class }
    continue
  }
  lassign $worst($class) slack start finish
  set diagnosed($class) [diagnose $class $start $finish]
  if {$diagnosed($class) eq "" || abs([dict get $diagnosed($class) slack] - $slack) > 0.01} {
    error "path_diagnosis: the path from $start to $finish is not the worst of $class"
  }
}
set others {}
foreach file [setting_from_env DIAG_PATHS ""] {
  set source [file tail [file dirname $file]]
  set channel [open $file r]
  set header [split [gets $channel] \t]
  while {[gets $channel line] >= 0} {
    set row [split $line \t]
    set class [lindex $row [lsearch $header class]]
    set start [lindex $row [lsearch $header start]]
    set finish [lindex $row [lsearch $header end]]
    if {![point_exists $start] || ![point_exists $finish]} {
      lappend others [list $source $class $start $finish "ends not in this layout" ""]
      continue
    }
    set entry [diagnose $class $start $finish]
    lappend others [list $source $class $start $finish [expr {$entry eq "" ? "no path" : ""}] $entry]
  }
  close $channel
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach class [array names diagnosed] { set diagnosed($class) [add_nominal $diagnosed($class)] }
set others [lmap other $others {
  lassign $other source class start finish note entry
  if {$entry ne ""} { set entry [add_nominal $entry] }
  list $source $class $start $finish $note $entry
}]

# Reports
set reference [lindex $core_clk_outside 3]
set heading [format "%-22s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %3s  %s" class slack launch capture differ "unsh L" \
  "unsh C" OCV CPPR cells wires stg "launch leaf / capture leaf"]
set lines [list [format "final layout %s at SS, our extraction, propagated clocks, CPPR %s (%s)" $results \
  [expr {$::sta_crpr_enabled ? "on" : "off"}] $::sta_crpr_mode]]
lappend lines [format "port budgets from %s" [expr {$reference eq "" ? "the clock edge" : [get_full_name $reference]}]]
lappend lines $heading
set rows [list [join $summary_columns \t]]
foreach class $classes {
  if {![info exists diagnosed($class)]} {
    lappend lines [format "%-22s %7s  %s" $class - "no path"]
    continue
  }
  lappend lines [summary_line $diagnosed($class)]
  lappend rows [summary_row $diagnosed($class)]
}
set channel [open $reports/path_diagnosis.txt w]
puts $channel [join $lines \n]
foreach class $classes {
  if {[info exists diagnosed($class)]} { puts $channel "\n[entry_text $diagnosed($class)]" }
}
close $channel
set channel [open $reports/path_diagnosis.tsv w]
puts $channel [join $rows \n]
close $channel
puts [join $lines \n]

if {[llength $others]} {
  set cross [list "worst paths of other layouts on $results" $heading]
  set rows [list [join [concat source $summary_columns] \t]]
  set texts {}
  foreach other $others {
    lassign $other source class start finish note entry
    if {$entry eq ""} {
      lappend cross [format "%-22s %7s  %s: %s, %s -> %s" $class - $source $note $start $finish]
      continue
    }
    lappend cross "[summary_line $entry]  ($source)"
    lappend rows "$source\t[summary_row $entry]"
    lappend texts "\n[entry_text $entry]"
  }
  set channel [open $reports/path_diagnosis_others.txt w]
  puts $channel [join $cross \n]
  puts $channel [join $texts \n]
  close $channel
  set channel [open $reports/path_diagnosis_others.tsv w]
  puts $channel [join $rows \n]
  close $channel
  puts "\n[join $cross \n]"
}

if {[llength $missing]} {
  puts "path_diagnosis: FAIL, no path in [join $missing {, }]"
  exit 1
}

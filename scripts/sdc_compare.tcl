# Source against hand-off SDC: worst slacks by mode and corner, and every port
# Usage: tclsh scripts/sdc_compare.tcl READBACK_DIR HANDOFF_SDC_DIR
lassign $argv folder handoff_dir
set limit 1.0
# Port slacks are read without clock reconvergence credit, so they differ only by the reference
# register's arrival; each corner's hand-off SDC takes that corner's register.
set port_limit 1.0
set failures {}

proc read_figures {file} {
  set figures {}
  if {![file exists $file]} { return $figures }
  set channel [open $file r]
  foreach line [split [read $channel] "\n"] {
    set fields [split $line "\t"]
    switch [lindex $fields 0] {
      worst { dict set figures [lindex $fields 1] [lindex $fields 2] }
      input - output {
        dict set figures "[lindex $fields 1] setup" [lindex $fields 2]
        dict set figures "[lindex $fields 1] hold" [lindex $fields 3]
      }
    }
  }
  close $channel
  return $figures
}

# Unconstrained ports read INF, which counts as no number.
proc number {value} { expr {[string is double -strict $value] && abs($value) < 1e29 ? $value : ""} }

# Stand-alone text
foreach mode {func shift} {
  foreach corner {ss ff} {
    set file $handoff_dir/stlb_${mode}_$corner.sdc
    if {![file exists $file]} { lappend failures "$file is missing"; continue }
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {[regexp -line {^\s*source\s} $text]} { lappend failures "$file sources a file" }
  }
}

# Warnings while the hand-off SDC was read
foreach log [lsort [glob -nocomplain $folder/*_handoff.log]] {
  set channel [open $log r]
  set reading 0
  foreach line [split [read $channel] "\n"] {
    if {[string match "readback: reading *" $line]} { set reading 1 } elseif {$line eq "readback: read"} { set reading 0 }
    if {$reading && [string match "*WARNING*" $line]} { lappend failures "[file tail $log]: $line" }
  }
  close $channel
}

# Table
puts [format "%-6s %-6s %-6s %12s %12s %9s" mode corner check source handoff diff]
foreach mode {func shift} {
  foreach corner {ss ff} {
    set source [read_figures $folder/${mode}_${corner}_source.tsv]
    set handoff [read_figures $folder/${mode}_${corner}_handoff.tsv]
    foreach check {setup hold} {
      set before [number [expr {[dict exists $source $check] ? [dict get $source $check] : ""}]]
      set after [number [expr {[dict exists $handoff $check] ? [dict get $handoff $check] : ""}]]
      if {$before eq "" || $after eq ""} {
        puts [format "%-6s %-6s %-6s %12s %12s %9s" $mode $corner $check [expr {$before eq "" ? "missing" : $before}] \
          [expr {$after eq "" ? "missing" : $after}] -]
        lappend failures "$mode $corner $check: missing number"
        continue
      }
      set diff [expr {$after - $before}]
      puts [format "%-6s %-6s %-6s %12.3f %12.3f %9.3f" $mode $corner $check $before $after $diff]
      if {abs($diff) > $limit} { lappend failures "$mode $corner $check: worst slack differs by [format %.3f $diff] ps" }
    }

    # Every port, both checks
    set worst 0
    set worst_key ""
    set compared 0
    dict for {key value} $source {
      if {$key in {setup hold}} continue
      if {![dict exists $handoff $key]} { lappend failures "$mode $corner $key: missing in the hand-off run"; continue }
      set before [number $value]
      set after [number [dict get $handoff $key]]
      if {($before eq "") != ($after eq "")} { lappend failures "$mode $corner $key: $value against [dict get $handoff $key]"; continue }
      if {$before eq ""} continue
      incr compared
      set diff [expr {$after - $before}]
      if {abs($diff) > abs($worst)} { set worst $diff; set worst_key $key }
      if {abs($diff) > $port_limit} { lappend failures "$mode $corner $key: port slack differs by [format %.3f $diff] ps" }
    }
    if {$compared == 0} { lappend failures "$mode $corner: no port slack compared" }
    puts [format "%-6s %-6s ports  %d slacks, largest difference %.3f ps %s" $mode $corner $compared $worst $worst_key]
  }
}

if {[llength $failures]} {
  puts "views-check: FAIL"
  foreach failure [lrange $failures 0 19] { puts "  $failure" }
  if {[llength $failures] > 20} { puts "  and [expr {[llength $failures] - 20}] more" }
  exit 1
}
puts "views-check: PASS, worst slacks within $limit ps and port slacks within $port_limit ps"

# Stand-alone SDC of one mode, written from the final database
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
set mode [setting_from_env VIEW_MODE func]
set corners {ss ff}

# A second read_sdc in this session would delete delays that have a reference pin, which the
# timer does not survive, so each mode gets a session of its own.
set_thread_count $threads
read_libraries $corners
read_db $results/final.odb
read_spef $results/final.spef
set ::clock_tree_built 1
read_sdc $root/constraints/stlb_$mode.sdc
set_propagated_clock [all_clocks]

# Reference register of each clock and corner
# Sign-off times one corner a session, and the source SDC then counts port delays from the register
# nearest that corner's mean arrival, a different one at SS and at FF. One register for both corners
# left up to 1.04 ps between the source and the hand-off port slacks on the 1.4 layout, so each
# corner has an SDC of its own with that corner's register.
set reference {}
set means {}
foreach clock [lmap object [all_clocks] { get_name $object }] {
  set arrivals [clock_arrivals $clock [tree_registers $clock] $corners]
  foreach corner $corners {
    set mean [mean_arrival $arrivals $corner]
    dict lappend means $clock [format "%s %.3f ps" $corner $mean]
    set ranked [lmap {pin times} $arrivals {
      list [expr {abs([tcl::mathop::+ {*}[dict get $times $corner]] / 2 - $mean)}] $pin
    }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap pin
    dict set reference $corner $clock $pin
    puts [format "views_sdc: %s %s %s, %.3f ps from the mean" $clock $corner $pin $gap]
  }
}
set written $results/stlb_${mode}_written.sdc
write_sdc -no_timestamp $written
set channel [open $written r]
set lines [split [string trimright [read $channel]] "\n"]
close $channel
file delete $written

# Clean-up of the written text
# The timer names the library of each driving cell, which is the SS one here and matches nothing in
# an FF session, so the name is dropped. Outputs carry no drive, so their driving cells go too.
foreach corner $corners {
  set kept [list "# Seaside-STLB $mode mode at $corner, from the final database. Port delays count from the clock arrival at -reference_pin."]
  dict for {clock figures} $means { lappend kept "# $clock mean register clock arrival: [join $figures {, }]" }
  foreach line $lines {
    if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} continue
    if {[regexp {^set_driving_cell } $line]} {
      regsub { -library \S+} $line {} line
      if {[regexp {\[get_ports \{([^\}]+)\}\]$} $line -> port]
          && [get_property [get_ports $port] direction] ne "input"} continue
    }
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $line -> clock]} {
      regsub {\-reference_pin \[get_pins \{[^\}]+\}\]} $line "-reference_pin \[get_pins {[dict get $reference $corner $clock]}\]" line
    }
    lappend kept $line
  }
  set text [join $kept "\n"]
  if {[regexp -line {^\s*source\s} $text]} { error "views_sdc: the $mode SDC still sources a file" }
  foreach delay [regexp -all -inline -line {^set_(?:input|output)_delay \S+} $text] {
    if {![string is double -strict [lindex $delay 1]]} { error "views_sdc: a delay is no number: $delay" }
  }
  set views $results/views
  file mkdir $views
  set channel [open $views/stlb_${mode}_$corner.sdc w]
  puts $channel $text
  close $channel
  puts "views_sdc: $views/stlb_${mode}_$corner.sdc, [llength $kept] lines"
}

#!/usr/bin/env tclsh
# SLVT share of a netlist's standard cells: tclsh scripts/vt_share.tcl NETLIST [LIMIT_PERCENT]

lassign $argv netlist limit
if {$netlist eq ""} {
    puts stderr "usage: tclsh scripts/vt_share.tcl NETLIST \[LIMIT_PERCENT\]"
    exit 2
}
if {$limit eq ""} {
    set limit 32
}
if {[catch {open $netlist r} channel]} {
    puts stderr "vt_share: $channel"
    exit 2
}
set text [read $channel]
close $channel

# Count instances by threshold flavour
# Taps, fillers and decaps carry no logic, so they stay out of the count.
array set count {R 0 L 0 SL 0}
foreach {match flavour} [regexp -all -inline -line {^\s*(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_(R|L|SL)\s+\S+\s*\(} $text] {
    incr count($flavour)
}
set total [expr {$count(R) + $count(L) + $count(SL)}]
if {$total == 0} {
    puts stderr "vt_share: no ASAP7 standard cells found in $netlist"
    exit 2
}

set share [expr {100.0 * $count(SL) / $total}]
puts [format "cells %d  LVT %d  RVT %d  SLVT %d  SLVT share %.1f%% (limit %s%%)" $total $count(L) $count(R) $count(SL) $share $limit]
if {$share > $limit} {
    puts stderr [format "vt_share: SLVT share %.1f%% is above %s%%" $share $limit]
    exit 1
}

# Scan stitch by location, after the first global placement
set block [ord::get_db_block]

# Flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set entry [list $inst $x $y [captures_other_clock $inst $clock]]
  switch -- $clock {
    core_clk { lappend core_flops $entry }
    pclk { lappend apb_flops $entry }
    default { error "scan flop [$inst getName] has no clock port behind it" }
  }
}

# Order within a chain
# A chain runs in bands from north to south, turning at each band, so it ends at the south pins.
set band_height [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
proc order_chain {entries} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set band [expr {-($y / $::band_height)}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $entry]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
  for {set last [expr {[llength $ordered] - 1}]} {$last >= 0} {incr last -1} {
    if {![lindex $ordered $last 3]} break
  }
  if {$last < 0} { error "every flop of a chain captures from the other clock" }
  set tail [lindex $ordered $last]
  set ordered [lreplace $ordered $last $last]
  lappend ordered $tail
  lmap entry $ordered { lindex $entry 0 }
}

# Core chains: vertical slices of equal count, matched to the scan_out pins from west to east
set core_flops [lsort -integer -index 1 $core_flops]
set outputs {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
  set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
  lappend outputs [list $chain [[$pin getBBox] xMin]]
}
set outputs [lsort -integer -index 1 $outputs]
set chains {}
set count [llength $core_flops]
for {set slice 0} {$slice < $scan_core_chains} {incr slice} {
  set first [expr {$slice * $count / $scan_core_chains}]
  set last [expr {($slice + 1) * $count / $scan_core_chains - 1}]
  dict set chains [lindex $outputs $slice 0] [order_chain [lrange $core_flops $first $last]]
}
dict set chains $scan_core_chains [order_chain $apb_flops]

# Stitch
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "${name}_net"]
    $bterm connect $net
  }
  return $net
}
set report [open $reports/scan_chains.txt w]
dict for {chain flops} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low; the tie cell goes once the chain drives the port.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  if {$tie_net ne "NULL"} {
    $bterm disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $tie_net
    }
  }
  $bterm connect $previous
  puts $report [format "chain %d: %d flops, ends at %s" $chain [llength $flops] [[lindex $flops end] getName]]
}
close $report
puts [exec cat $reports/scan_chains.txt]

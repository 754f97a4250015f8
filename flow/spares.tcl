# Spare-cell islands for metal-only ECOs, placed after the scan stitch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set regions [core_regions $block]

# Placed logic by region and tile
set tile [expr {round($spare_tile * $dbu)}]
set function_cells 0
set logic [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
  incr function_cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set region [region_at $regions $x $y]
  if {$region eq ""} continue
  lassign [dict get $regions $region] x0 y0
  set key [list $region [expr {($x - $x0) / $tile}] [expr {($y - $y0) / $tile}]]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {![dict exists $logic $key]} { dict set logic $key {0.0 0.0 0.0} }
  lassign [dict get $logic $key] sum sum_x sum_y
  dict set logic $key [list [expr {$sum + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
}

# Largest remainder share of count over the weights
proc apportion {weights count} {
  set total [tcl::mathop::+ 0.0 {*}[dict values $weights]]
  set shares [dict create]
  set remainders {}
  set given 0
  dict for {key weight} $weights {
    set quota [expr {$total > 0 ? $count * $weight / $total : 0.0}]
    dict set shares $key [expr {int($quota)}]
    incr given [expr {int($quota)}]
    lappend remainders [list $key [expr {$quota - int($quota)}]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$count - $given - 1}]] {
    dict incr shares [lindex $entry 0]
  }
  return $shares
}

# Islands by region, then by tile
set island_count $spare_islands
set region_area [dict create]
foreach {name box} $regions { dict set region_area $name 0.0 }
dict for {key value} $logic {
  set region [lindex $key 0]
  dict set region_area $region [expr {[dict get $region_area $region] + [lindex $value 0]}]
}
set region_islands [apportion $region_area $island_count]
set targets {}
foreach {name box} $regions {
  set tile_area [dict create]
  dict for {key value} $logic {
    if {[lindex $key 0] eq $name} { dict set tile_area $key [lindex $value 0] }
  }
  dict for {key count} [apportion $tile_area [dict get $region_islands $name]] {
    lassign [dict get $logic $key] sum sum_x sum_y
    for {set island 0} {$island < $count} {incr island} {
      lappend targets [list $name [expr {$sum_x / $sum}] [expr {$sum_y / $sum}]]
    }
  }
}

# Rows and what already holds them
# Taps and endcaps are fixed, and rows stop short of the macro halos, so a run of free sites on a row
# is legal. Blockages are kept clear as well, the soft ones behind macro backs included.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$site getWidth] [$site getHeight] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 site_width row_height
    if {$row_y < [$box yMax] && [$box yMin] < $row_y + $row_height} {
      dict lappend taken $row_y [list [$box xMin] [$box xMax]]
    }
  }
}

# Nearest free run of sites to a point, as {cost x y orient}
proc free_spot {x y width} {
  set best {}
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1 site_width row_height orient
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {($best ne "" && $dy >= [lindex $best 0]) || $row_x1 - $row_x0 < $width} continue
    set spans [expr {[dict exists $::taken $row_y] ? [dict get $::taken $row_y] : {}}]
    set candidates [list [expr {$x - $width / 2}]]
    foreach span $spans { lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}] }
    set last [expr {$row_x0 + ($row_x1 - $row_x0 - $width) / $site_width * $site_width}]
    foreach start $candidates {
      set start [expr {$row_x0 + round(double($start - $row_x0) / $site_width) * $site_width}]
      set start [expr {min(max($start, $row_x0), $last)}]
      set free 1
      foreach span $spans {
        if {[lindex $span 0] < $start + $width && $start < [lindex $span 1]} { set free 0; break }
      }
      set cost [expr {$dy + abs($start + $width / 2 - $x)}]
      if {$free && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $start $row_y $orient] }
    }
  }
  return $best
}

# Islands
set clock_net [[$block findBTerm core_clk] getNet]
set masters [lmap name [list $spare_tie {*}$spare_island] { $db findMaster $name }]
set width [tcl::mathop::+ {*}[lmap master $masters { $master getWidth }]]
set spares {}
set numbers [dict create]
foreach target $targets {
  lassign $target region x y
  set spot [free_spot $x $y $width]
  if {$spot eq ""} { error "no free run of [expr {double($width) / $dbu}] um on any row for a spare island" }
  lassign $spot cost start row_y orient
  dict lappend taken $row_y [list $start [expr {$start + $width}]]
  dict incr numbers $region
  set prefix spare_[string map {" " _} $region]_[dict get $numbers $region]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set types [dict create]
  foreach master $masters {
    set type [string tolower [regsub {x[0-9].*$} [$master getName] ""]]
    set index [expr {[dict exists $types $type] ? [dict get $types $type] : 0}]
    dict set types $type [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master ${prefix}_${type}_$index]
    $inst setOrient $orient
    $inst setLocation $start $row_y
    $inst setPlacementStatus FIRM
    incr start [$master getWidth]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
        $iterm connect $tie_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? $clock_net : $tie_net}]
      }
    }
    lappend spares $inst
  }
}
global_connect

# The gates and ties keep their place and pins through repair. The flops stay free, because the
# tree builder has to connect their clock pins.
set_dont_touch [get_cells [lmap inst $spares {
  expr {[[$inst getMaster] isSequential] ? [continue] : [$inst getName]}
}]]

# Report
set counts [dict create]
foreach inst $spares {
  lassign [split [regsub {^spare_(.*)_[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] {\1 \2}]] region type
  dict incr counts "$region $type"
}
set report [open $reports/spares.txt w]
puts $report [format "%d spare cells in %d islands for %d function cells (%.2f%%)" [llength $spares] \
  [llength $targets] $function_cells [expr {100.0 * [llength $spares] / $function_cells}]]
set total_area [tcl::mathop::+ 0.0 {*}[dict values $region_area]]
foreach {name box} $regions {
  set region [string map {" " _} $name]
  set cells [tcl::mathop::+ 0 {*}[lmap key [dict keys $counts "$region *"] { dict get $counts $key }]]
  puts $report [format "%-12s logic %5.1f%%, %2d islands, %3d cells (%.1f%%)" $name \
    [expr {100 * [dict get $region_area $name] / $total_area}] [dict get $region_islands $name] $cells \
    [expr {100.0 * $cells / [llength $spares]}]]
}
dict for {key count} $counts { puts $report [format "  %-24s %d" $key $count] }
close $report
puts [exec cat $reports/spares.txt]

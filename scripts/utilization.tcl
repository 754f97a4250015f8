# Utilization and cell density by floorplan region
if {![info exists results]} {
  source [file join [file dirname [info script]] .. flow settings.tcl]
  read_lef $tech_lef
  foreach file $cell_lefs { read_lef $file }
  foreach master $macro_masters { read_lef $kit/lef/$master.lef }
  read_db $results/[setting_from_env UTILIZATION_CHECKPOINT 4_place].odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Free row area and cell area per region
set regions [core_regions $block]
proc overlap {a0 a1 b0 b1} { expr {max(0, min($a1, $b1) - max($a0, $b0))} }
set row_area [dict create]
set cell_area [dict create]
set spare_area [dict create]
foreach {name box} $regions {
  dict set row_area $name 0.0
  dict set cell_area $name 0.0
  dict set spare_area $name 0.0
}
foreach row [$block getRows] {
  set rbox [$row getBBox]
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    dict set row_area $name [expr {[dict get $row_area $name] + \
      double([overlap [$rbox xMin] [$rbox xMax] $x0 $x1]) * [overlap [$rbox yMin] [$rbox yMax] $y0 $y1]}]
  }
}
set std_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set spares 0
set spares_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # Fillers and decaps close every gap of a routed layout, so they count as free rows
  if {[$master getType] eq "CORE_SPACER"} continue
  set std_area [expr {$std_area + $area}]
  set spare [string match spare_* [$inst getName]]
  if {$spare} {
    incr spares
    set spares_total [expr {$spares_total + $area}]
  } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set box [$inst getBBox]
  set name [region_at $regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$name eq ""} continue
  if {$spare} {
    dict set spare_area $name [expr {[dict get $spare_area $name] + $area}]
  } else {
    dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
  }
}

set um2 [expr {double($dbu) * $dbu}]
set core_area [expr {double([$core dx]) * [$core dy]}]
set lines {}
set failures 0
lappend lines [format "cells %d (SLVT %.1f%%), standard-cell area %.1f um2, macros %.1f um2" $cells \
  [expr {100.0 * $slvt / max($cells, 1)}] [expr {($std_area - $spares_total) / $um2}] [expr {$macro_area / $um2}]]
lappend lines [format "spare cells %d, %.1f um2, apart from the cells above" $spares [expr {$spares_total / $um2}]]
lappend lines [format "utilization %.1f%% of the core (cells, spares, taps and macros)" \
  [expr {100 * ($std_area + $macro_area) / $core_area}]]
lappend lines [format "%-12s %10s %10s %10s %8s (limit %.0f%%)" region cells_um2 spares_um2 rows_um2 density \
  [expr {100 * $region_density_limit}]]
foreach {name box} $regions {
  set free [dict get $row_area $name]
  set used [expr {[dict get $cell_area $name] + [dict get $spare_area $name]}]
  set density [expr {$free > 0 ? $used / $free : 0}]
  set ok [expr {$density <= $region_density_limit}]
  incr failures [expr {!$ok}]
  lappend lines [format "%-12s %10.1f %10.1f %10.1f %7.1f%% %s" $name [expr {[dict get $cell_area $name] / $um2}] \
    [expr {[dict get $spare_area $name] / $um2}] [expr {$free / $um2}] [expr {100 * $density}] \
    [expr {$ok ? "" : "over the limit"}]]
}
set file [open $reports/utilization.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failures} { error "utilization: $failures regions over [expr {100 * $region_density_limit}]% density" }

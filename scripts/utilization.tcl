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

# Regions from the STLB macros
set bank_x0 [$core xMax]
set bank_y0 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $stlb_macro} continue
  set box [$inst getBBox]
  set bank_x0 [expr {min($bank_x0, [$box xMin] - round($macro_halo * $dbu))}]
  set bank_y0 [expr {min($bank_y0, [$box yMin] - round($macro_halo * $dbu))}]
}
set regions [list \
  "front end" [list [$core xMin] [$core yMin] $bank_x0 [$core yMax]] \
  "banks" [list $bank_x0 $bank_y0 [$core xMax] [$core yMax]] \
  "south band" [list $bank_x0 [$core yMin] [$core xMax] $bank_y0]]

# Free row area and cell area per region
proc overlap {a0 a1 b0 b1} { expr {max(0, min($a1, $b1) - max($a0, $b0))} }
set row_area [dict create]
set cell_area [dict create]
foreach {name box} $regions { dict set row_area $name 0.0; dict set cell_area $name 0.0 }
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
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set std_area [expr {$std_area + $area}]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
      dict set cell_area $name [expr {[dict get $cell_area $name] + $area}]
      break
    }
  }
}

set um2 [expr {double($dbu) * $dbu}]
set core_area [expr {double([$core dx]) * [$core dy]}]
set lines {}
set failures 0
lappend lines [format "cells %d (SLVT %.1f%%), standard-cell area %.1f um2, macros %.1f um2" $cells \
  [expr {100.0 * $slvt / max($cells, 1)}] [expr {$std_area / $um2}] [expr {$macro_area / $um2}]]
lappend lines [format "utilization %.1f%% of the core (cells, taps and macros)" \
  [expr {100 * ($std_area + $macro_area) / $core_area}]]
lappend lines [format "%-12s %10s %10s %8s (limit %.0f%%)" region cells_um2 rows_um2 density \
  [expr {100 * $region_density_limit}]]
foreach {name box} $regions {
  set free [dict get $row_area $name]
  set density [expr {$free > 0 ? [dict get $cell_area $name] / $free : 0}]
  set ok [expr {$density <= $region_density_limit}]
  incr failures [expr {!$ok}]
  lappend lines [format "%-12s %10.1f %10.1f %7.1f%% %s" $name [expr {[dict get $cell_area $name] / $um2}] \
    [expr {$free / $um2}] [expr {100 * $density}] [expr {$ok ? "" : "over the limit"}]]
}
set file [open $reports/utilization.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$failures} { error "utilization: $failures regions over [expr {100 * $region_density_limit}]% density" }

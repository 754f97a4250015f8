# Static IR drop estimate of a layout checkpoint at TT, by net and floorplan region
source [file join [file dirname [info script]] .. flow settings.tcl]
set checkpoint [setting_from_env IR_CHECKPOINT 4_1_global]
load_checkpoint $checkpoint {tt}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Parasitics and clocks
set spef [setting_from_env IR_SPEF $results/$checkpoint.spef]
if {[file exists $spef]} {
  read_spef $spef
  set wires "SPEF"
} elseif {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  error "static_ir: no SPEF at $spef"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}
if {[llength [get_cells -quiet clkbuf*]]} {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
} else {
  set clocks "ideal"
}

# Activity
# Every data net toggles 0.1 times per core_clk cycle and the clocks at their own rate. Activity
# propagated from the inputs is not used, because the XOR trees of the walk cache take it to 11
# toggles a cycle and make false hot spots. At 0.1 the final layout splits its cell power about
# as the sign-off power report does (clock 36%, registers 44%, logic 20%).
set activity [setting_from_env IR_ACTIVITY 0.1]
set_power_activity -global -activity $activity -duty 0.5

# Instance power
# The totals are those of the release 1.3.1 sign-off on the workload run (91.29 mW at TT), split
# into the macros and all other cells. A candidate floorplan keeps the netlist, so they still hold.
set macro_mw [setting_from_env IR_MACRO_MW 82.19]
set cell_mw [setting_from_env IR_CELL_MW 9.10]
set corner [sta::find_corner tt]
set sums {macro 0.0 cell 0.0}
set powers {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  lassign [sta::instance_power $cell $corner] internal switching leakage power
  # Before the tree is built a clock gate drives its whole gated net (up to 624 sinks), and the
  # tree will spread that switching power over its buffers, so the gates keep the rest only.
  if {$clocks eq "ideal" && [string match ICG* $master]} { set power [expr {$internal + $leakage}] }
  if {$power <= 0} continue
  set kind [expr {$master in $macro_masters ? "macro" : "cell"}]
  dict set sums $kind [expr {[dict get $sums $kind] + $power}]
  lappend powers [get_full_name $cell] $kind $power
}
if {[dict get $sums macro] <= 0 || [dict get $sums cell] <= 0} {
  error "static_ir: no power on the macros or on the cells of $checkpoint"
}
set scale [dict create macro [expr {$macro_mw * 1e-3 / [dict get $sums macro]}] \
  cell [expr {$cell_mw * 1e-3 / [dict get $sums cell]}]]
foreach {name kind power} $powers {
  set_pdnsim_inst_power -inst $name -power [expr {$power * [dict get $scale $kind]}] -corner tt
}

# Grid resistance
# The grid takes the kit's correlated values whatever RC_FILE gives the timer. A layer's ohms
# per square are its kohm/um times its minimum width, and a via's value is per cut. The file
# also names M8, M9, V7 and V8, which the trimmed stack lacks.
set grid_layers {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
set channel [open $kit/setRC.tcl r]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s.*-resistance\s+(\S+)} $line -> kind layer_name kohms]} continue
  if {$layer_name ni $grid_layers} continue
  set layer [$tech findLayer $layer_name]
  set width [expr {$kind eq "layer" ? double([$layer getWidth]) / $dbu : 1.0}]
  $layer setResistance [expr {$kohms * 1e3 * $width}]
  set grid_layers [lsearch -all -inline -not -exact $grid_layers $layer_name]
}
close $channel
if {[llength $grid_layers]} { error "static_ir: $kit/setRC.tcl gives no resistance for $grid_layers" }

# Solve both nets
# The block pins are the M7 straps, and the solver takes every pin shape as a source along its
# whole length (18,108 nodes on VDD in a deck from write_pg_spice), so no source type is given.
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply -corner tt
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner tt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner tt -voltage_file $reports/static_ir_${checkpoint}_$net.csv
}

# Cell density by region
# Fillers and decaps stay out, so a routed checkpoint compares with a placed one.
set regions [core_regions $block]
foreach {region box} $regions {
  dict set row_area $region 0.0
  dict set cell_area $region 0.0
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach {region box} $regions {
    lassign $box x0 y0 x1 y1
    set dx [expr {max(0, min($x1, [$row_box xMax]) - max($x0, [$row_box xMin]))}]
    set dy [expr {max(0, min($y1, [$row_box yMax]) - max($y0, [$row_box yMin]))}]
    dict set row_area $region [expr {[dict get $row_area $region] + double($dx) * $dy}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fill_masters} continue
  set box [$inst getBBox]
  set region [region_at $regions [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$region eq ""} continue
  dict set cell_area $region [expr {[dict get $cell_area $region] + double([$master getWidth]) * [$master getHeight]}]
}

# Worst drop by net and region
set lines [list [format "static IR drop of %s at TT, %.2f V: macros %.2f mW, other cells %.2f mW, activity %s, clocks %s, wires from %s" \
  $checkpoint $supply $macro_mw $cell_mw $activity $clocks $wires]]
lappend lines "" [format "%-4s %-16s %8s %7s %8s  %-40s %s" net region drop_mV drop_% density instance "location (um)"]
# The clock root is the cell that the core_clk pin drives, once the tree stands
set root_cells [lmap iterm [[[$block findBTerm core_clk] getNet] getITerms] { [$iterm getInst] getName }]
set tree_built [expr {![regexp {^[1-4]_} $checkpoint]}]
if {$tree_built && [llength $root_cells] != 1} {
  error "static_ir: the core_clk pin drives [llength $root_cells] cells, not one root"
}
set root_cell [expr {$tree_built ? [lindex $root_cells 0] : ""}]
set root_lines {}
# Optional groups of cells whose worst drop is reported too (IR_GROUPS="label=pattern ..;..")
set groups [dict create]
foreach group [split [setting_from_env IR_GROUPS ""] ";"] {
  if {[string trim $group] eq ""} continue
  lassign [split $group =] label patterns
  dict set groups [string trim $label] [string trim $patterns]
}
foreach net {VDD VSS} {
  set worst [dict create]
  set group_worst [dict create]
  set root_drop {}
  set channel [open $reports/static_ir_${checkpoint}_$net.csv r]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst_name - - x y voltage
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set region [region_at $regions [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    if {$inst_name eq $root_cell} { set root_drop [list $drop $x $y] }
    dict for {label patterns} $groups {
      foreach pattern $patterns {
        if {![string match $pattern $inst_name]} continue
        if {![dict exists $group_worst $label] || [lindex [dict get $group_worst $label] 0] < $drop} {
          dict set group_worst $label [list $drop $inst_name $x $y]
        }
      }
    }
    foreach key [list all $region] {
      if {$key eq "" || ([dict exists $worst $key] && [lindex [dict get $worst $key] 0] >= $drop)} continue
      dict set worst $key [list $drop $inst_name $x $y]
    }
  }
  close $channel
  if {$tree_built} {
    if {$root_drop eq ""} { error "static_ir: no $net pin of the clock root $root_cell read" }
    lassign $root_drop drop x y
    lappend root_lines [format "%-4s %-16s %8.2f %6.2f%% %8s  %-40s (%.3f, %.3f)" $net "clock root" [expr {1e3 * $drop}] \
      [expr {100 * $drop / $supply}] "" $root_cell $x $y]
  }
  foreach label [dict keys $groups] {
    if {![dict exists $group_worst $label]} { error "static_ir: no $net pin read for the cells of $label" }
    lassign [dict get $group_worst $label] drop inst_name x y
    set region [region_at $regions [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
    lappend root_lines [format "%-4s %-16s %8.2f %6.2f%% %8s  %-40s (%.3f, %.3f) in %s" $net $label [expr {1e3 * $drop}] \
      [expr {100 * $drop / $supply}] "" $inst_name $x $y $region]
  }
  foreach key [list all {*}[dict keys $regions]] {
    if {![dict exists $worst $key]} { error "static_ir: no $net pin read in [expr {$key eq "all" ? "the block" : $key}]" }
    if {$key ne "all" && [dict get $row_area $key] <= 0} { error "static_ir: region $key holds no rows" }
    lassign [dict get $worst $key] drop inst_name x y
    set density [expr {$key eq "all" ? "" : [format "%.1f%%" [expr {100 * [dict get $cell_area $key] / [dict get $row_area $key]}]]}]
    lappend lines [format "%-4s %-16s %8.2f %6.2f%% %8s  %-40s (%.3f, %.3f)" $net [expr {$key eq "all" ? "block" : $key}] \
      [expr {1e3 * $drop}] [expr {100 * $drop / $supply}] $density $inst_name $x $y]
  }
}
lappend lines {*}$root_lines
set file [open $reports/static_ir_$checkpoint.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

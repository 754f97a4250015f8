# Floorplan: outline, rows, macros, taps and pins
source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
read_libraries
read_verilog $netlist
link_design $design
read_sdc $sdc_func
source $rc_file

set block [ord::get_db_block]
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# Cell area after the scan swap
set cell_area 0.0
set macro_area 0.0
set front_end_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  foreach pattern $front_end_modules {
    if {[string match $pattern [$inst getName]]} {
      set front_end_area [expr {$front_end_area + $area}]
      break
    }
  }
}

# Macros by master
proc instances_of {master} {
  set names [lsort -dictionary [lmap inst [$::block getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }]]
  lmap name $names { $::block findInst $name }
}
set bank_macros [instances_of $stlb_macro]
set walk_cache_macros [instances_of $walk_cache_macro]
if {[llength $bank_macros] != 8 || [llength $walk_cache_macros] != 12} {
  error "expected 8 $stlb_macro and 12 $walk_cache_macro, found [llength $bank_macros] and [llength $walk_cache_macros]"
}
set bank_master [[lindex $bank_macros 0] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set cache_master [[lindex $walk_cache_macros 0] getMaster]
set cache_width [um [$cache_master getWidth]]
set cache_height [um [$cache_master getHeight]]

# Outline (Outline in the specification)
# Macro origins sit on a 2.16 um grid: a whole number of rows (0.27 um), of M4 tracks (0.048 um)
# and of sites (0.054 um), so the macro pins land on tracks whatever the orientation.
set grid_y 2.16
set grid_x 0.432
set tech_layer_pitch {}
foreach name $channel_layers {
  set layer [$tech findLayer $name]
  dict set tech_layer_pitch $name [um [$layer getPitch]]
  set spacing($name) [um [$layer getSpacing]]
}

# Free vertical tracks per um of channel: M3 and M5 whole, M7 less the tracks under its straps
set m7_layer_pitch [dict get $tech_layer_pitch M7]
set strap_tracks [expr {2 * ceil(($m7_width + 2 * $spacing(M7)) / $m7_layer_pitch)}]
set m7_strap_share [expr {$strap_tracks / ($m7_pitch / $m7_layer_pitch)}]
set tracks_per_um 0.0
dict for {name pitch} $tech_layer_pitch {
  set tracks_per_um [expr {$tracks_per_um + (1.0 / $pitch) * ($name eq "M7" ? 1 - $m7_strap_share : 1)}]
}
set channel_need [snap_up [expr {$channel_crossings / ($channel_track_share * $tracks_per_um)}] $grid_x]

# The bank band: two macros a column, the step between them and the halo below, on the grid
set bank_band [expr {[snap_up $bank_height $grid_y] + [snap_up [expr {$bank_height + $stack_gap}] $grid_y] + \
  $macro_halo}]

# Front-end strip: its modules at 55% over the height, within the range (the bank band is the
# lowest height the core can take, so this is the widest the strip can come out)
set front_end_width [expr {$front_end_area / ($bank_band * $front_end_density)}]
lassign $front_end_width_range front_min front_max
set front_end_width [snap_up [expr {min(max($front_end_width, $front_min), $front_max)}] $grid_x]

# Walk cache: three levels of four macros, each way a pointer and tag pair facing its channel,
# the two ways back to back. What it blocks of the south band: macros, halos and the gap behind
# the backs; its channels keep their rows.
set cache_block_width [expr {4 * ($cache_width + 2 * $macro_halo) + max(0, $back_gap - 2 * $macro_halo)}]
set cache_block_height [expr {3 * $cache_height + 2 * $stack_gap + $macro_halo}]
set cache_block [expr {$cache_block_width * $cache_block_height}]
set south_rows_need [expr {$south_band_cells / $region_plan_density}]

# Width from the bank row, then the narrowest core on the grid whose south band holds its rows
# without the die passing the aspect limit
set core_width [snap_up [expr {$front_end_width + $macro_halo + 4 * $bank_width + $back_gap + \
  2 * $channel_need}] $grid_x]
for {set step 0} {$step < 200} {incr step} {
  set south_width [expr {$core_width - $front_end_width}]
  set south_height [expr {($south_rows_need + $cache_block) / $south_width}]
  set core_height [snap_up [expr {$bank_band + $south_height}] $grid_y]
  set aspect [expr {($core_height + 2 * $core_margin) / ($core_width + 2 * $core_margin)}]
  if {$aspect <= $aspect_limit} break
  set core_width [expr {(round($core_width / $grid_x) + 1) * $grid_x}]
}
if {$aspect > $aspect_limit} { error "no outline within the aspect limit of $aspect_limit" }
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# Tracks of the kit, for the layers that the trimmed stack keeps
set track_file [open $kit/openRoad/make_tracks.tcl]
foreach line [split [read $track_file] \n] {
  if {[llength $line] > 1 && [lindex $line 0] eq "make_tracks" && [$tech findLayer [lindex $line 1]] ne "NULL"} {
    eval $line
  }
}
close $track_file

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

# STLB banks
# Macros stacked in a column keep a gap of one grid step, because the lowest pin of the upper macro
# sits 48 nm above its edge and needs spacing to the blockage of the macro below.
# Each bank is two columns of two ways. The west column is mirrored so that both columns have their
# pins on the vertical channel between them, and bank 1 ends flush with the east core edge.
set bank_x0 [expr {$core_x0 + $front_end_width + $macro_halo}]
set bank_channel [snap_down [expr {($core_x1 - $bank_x0 - 4 * $bank_width - $back_gap) / 2}] $grid_x]
if {$bank_channel < 4 * $macro_halo} { error "no room for the bank channels: $bank_channel um" }
set bank_columns {}
set column_x $bank_x0
foreach orient {MY R0 MY R0} step [list $bank_channel $back_gap $bank_channel 0] {
  lappend bank_columns [list [snap_down $column_x $grid_x] $orient]
  set column_x [expr {$column_x + $bank_width + $step}]
}
set bank_top_y [snap_down [expr {$core_y1 - $bank_height}] $grid_y]
set bank_rows [list $bank_top_y [snap_down [expr {$bank_top_y - $bank_height - $stack_gap}] $grid_y]]
set bank_y0 [lindex $bank_rows 1]

set index 0
foreach inst $bank_macros {
  set bank [expr {$index / 4}]
  set way [expr {$index % 4}]
  lassign [lindex $bank_columns [expr {2 * $bank + $way / 2}]] x orient
  set y [lindex $bank_rows [expr {$way % 2}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Walk cache
# Taken in name order, the macros fill one row per table level and one column pair per way, so the
# tag and pointer macros of a way face each other across the channel that holds their compare.
# The walker and the AXI registers take the strip at the east edge, next to their pins.
set cache_right [expr {$core_x1 - $walker_strip}]
set cache_channel [snap_down [expr {min($walk_cache_channel, \
  ($cache_right - ($core_x0 + $front_end_width + $macro_halo) - 4 * $cache_width - $back_gap) / 2)}] $grid_x]
if {$cache_channel < 4 * $macro_halo} { error "no room for the walk-cache channels: $cache_channel um" }
set cache_columns {}
set column_x [expr {$cache_right - 4 * $cache_width - 2 * $cache_channel - $back_gap}]
foreach orient {MY R0 MY R0} step [list $cache_channel $back_gap $cache_channel 0] {
  lappend cache_columns [list [snap_down $column_x $grid_x] $orient]
  set column_x [expr {$column_x + $cache_width + $step}]
}
set index 0
foreach inst $walk_cache_macros {
  set level [expr {$index / 4}]
  set column [expr {$index % 4}]
  lassign [lindex $cache_columns $column] x orient
  set y [snap_up [expr {$core_y0 + $level * ($cache_height + $stack_gap)}] $grid_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  incr index
}

# Soft blockages behind macro backs
# A narrow gap between two macro backs would fill with cells whose wires cannot reach past the
# macros on M1 to M4, so global placement keeps out and only repair buffers may go there.
set macros [concat $bank_macros $walk_cache_macros]
foreach left $macros {
  set left_box [$left getBBox]
  if {[$left getOrient] ne "R0"} continue
  foreach right $macros {
    if {[$right getOrient] ne "MY"} continue
    set right_box [$right getBBox]
    set gap [um [expr {[$right_box xMin] - [$left_box xMax]}]]
    set overlap [um [expr {min([$left_box yMax], [$right_box yMax]) - max([$left_box yMin], [$right_box yMin])}]]
    if {$gap > 0 && $gap < 2 * $back_gap && $overlap > 0} {
      set blockage [odb::dbBlockage_create $block [$left_box xMax] \
        [expr {max([$left_box yMin], [$right_box yMin])}] [$right_box xMin] \
        [expr {min([$left_box yMax], [$right_box yMax])}]]
      $blockage setSoft
    }
  }
}

# Halos and taps
# Rows stop a halo short of every macro, and row pieces narrower than one M7 strap pitch go, so
# every rail that is left meets a strap of its own net.
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# Pins, from the pin plan
source $root/flow/pins.tcl
set bank_floor [expr {[tcl::mathfunc::min {*}[lmap inst $bank_macros { [$inst getBBox] yMin }]] / double($dbu) \
  - $macro_halo}]
set mid_y [expr {$die_height / 2}]
set south_mid_y [expr {($core_y0 + $bank_floor) / 2}]
proc channel_middle {west east} {
  expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2.0 / $::dbu}
}
set apb_x [channel_middle [lindex $walk_cache_macros 0] [lindex $walk_cache_macros 1]]
set scan_x [channel_middle [lindex $walk_cache_macros 2] [lindex $walk_cache_macros 3]]
place_planned_pins $mid_y $bank_floor $south_mid_y $apb_x $scan_x
set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getSigType] in {POWER GROUND} || [$bterm getFirstPinPlacementStatus] ne "NONE" ? [continue] : [$bterm getName]}
}]
if {[llength $unplaced]} { error "ports without a pin: [lrange $unplaced 0 9]" }

# Report
set report [open $reports/floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "cells after scan swap %.1f um2 (%d flops), macros %.1f um2, utilization %.1f%%" \
  $cell_area $flop_count $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "front end %.1f um2, strip %.3f um" $front_end_area $front_end_width]
puts $report [format "die area %.1f um2, core area %.1f um2, die height over width %.3f" \
  [expr {$die_width * $die_height}] [expr {$core_width * $core_height}] $aspect]
puts $report [format "channel: %.1f free vertical tracks per um (M7 straps take %.1f%%), %d crossings at %.0f%% need %.3f um" \
  $tracks_per_um [expr {100 * $m7_strap_share}] $channel_crossings [expr {100 * $channel_track_share}] $channel_need]
puts $report [format "bank band %.3f um; south band %.3f x %.3f um needed for %.1f um2 of rows and %.1f um2 of walk cache" \
  $bank_band $south_width $south_height $south_rows_need $cache_block]
puts $report [format "bank channel %.3f um, walk-cache channel %.3f um, STLB columns from y %.3f" \
  $bank_channel $cache_channel $bank_y0]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "%-60s %-16s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report
puts [exec cat $reports/floorplan.txt]

write_checkpoint 2_floorplan

# Layout settings of the stlb block, by stage

# paths
set root [file normalize [file join [file dirname [info script]] ..]]
set kit $::env(FLOW_HOME)/platforms/asap7
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set platform [setting_from_env PLATFORM_DIR $root/build/platform]
set results [setting_from_env RESULTS_DIR $root/build/stlb]
set reports [setting_from_env REPORTS_DIR $results/reports]
set netlist [setting_from_env SYNTH_NETLIST $results/1_synth.v]
set sdc_func [setting_from_env SDC_FUNC $root/constraints/stlb_func.sdc]
set rc_file [setting_from_env RC_FILE $root/flow/rc.tcl]
set threads [setting_from_env THREADS 8]
file mkdir $results $reports

# technology
set design stlb
set tech_lef $platform/asap7_tech_m7.lef
set cell_lefs [lmap vt {R L SL} { string cat $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeram_256x128 fakeram7_128x64}
set stlb_macro fakeram_256x128
set walk_cache_macro fakeram7_128x64
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
# Fillers and decaps of every threshold, so each gap gets the implant of its neighbours
set fill_masters {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
# Repair adds no SLVT cells, so the SLVT share stays where synthesis left it (at most 32%).
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* *_ASAP7_75t_SL}

# Liberty by corner
set corner_tags {ss SS ff FF tt TT}
set lib_dir $kit/lib/NLDM
proc corner_libraries {tag} {
  global lib_dir macro_masters
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $lib_dir/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  # The macros ship one typical view, used at every corner and derated in the SDC.
  foreach master $macro_masters { lappend files $lib_dir/$master.lib }
  return $files
}

proc read_libraries {{corners {ss ff}}} {
  global corner_tags tech_lef cell_lefs kit macro_masters
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries [dict get $corner_tags $corner]] { read_liberty -corner $corner $file }
  }
  read_lef $tech_lef
  foreach file $cell_lefs { read_lef $file }
  foreach master $macro_masters { read_lef $kit/lef/$master.lef }
}

proc load_checkpoint {name {corners {ss ff}}} {
  global results sdc_func rc_file threads dont_use
  set_thread_count $threads
  read_libraries $corners
  read_db $results/$name.odb
  read_sdc $sdc_func
  source $rc_file
  # Clocks on the tree stage's estimate, so that a later session reads a tree checkpoint as the
  # tree stage built and trimmed it
  set_wire_rc -clock -layer $::clock_estimate_layer
  set_dont_use $dont_use
}

# The trims swap tree cells directly, and a dont_touch cell is released for the swap
proc swap_master {inst master} {
  set held [$inst isDoNotTouch]
  if {$held} { $inst setDoNotTouch 0 }
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {$held} { $inst setDoNotTouch 1 }
}

proc write_checkpoint {name} {
  global results
  write_db $results/$name.odb
  write_def $results/$name.def
}

# floorplan
# Release 1.4 outline, derived from the macro arrangement and the region sizes (Outline in the
# specification). The core's width holds the front-end strip, four bank macros with the gap
# behind the banks and two channels sized by the vertical wires they carry; its height holds the
# fixed bank band and a south band whose free rows take the south logic at the planned density.
set aspect_limit 2.1
set core_margin 2.16
set macro_halo 2.0
# Macro backs stand two halos apart on the 0.432 um grid
set back_gap 4.32
set stack_gap 2.16
set row_min_width 7.56
set front_end_density 0.55
set front_end_width_range {8.0 30.0}
set front_end_modules {*port_queue* *arbiter* *response*}
# Vertical signal wires crossing the south end of bank 0's channel in the 1.3.1 layout (the most
# in any channel), carried at 70% of the free tracks of M3, M5 and M7
set channel_crossings 985
set channel_layers {M3 M5 M7}
set channel_track_share 0.70
# Cells and spares in the south band of the 1.3.1 layout, hold buffers included, and the planned
# density of every region at placement
set south_band_cells 4685.0
set region_plan_density 0.70
set walk_cache_channel 12.96
set walker_strip 15.12
set tap_distance 25

# Floorplan regions: the front-end strip west of the banks, each bank channel beside its lower
# and its upper macros, and the south band that holds the walk cache and the walker. Rows behind
# macro backs and in halos belong to no region.
proc core_regions {block} {
  global stlb_macro macro_halo
  set core [$block getCoreArea]
  set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $stlb_macro} { lappend banks $inst }
  }
  set bank_x0 [$core xMax]
  set bank_y0 [$core yMax]
  set lower_top 0
  foreach inst $banks {
    set box [$inst getBBox]
    set bank_x0 [expr {min($bank_x0, [$box xMin] - $halo)}]
    set bank_y0 [expr {min($bank_y0, [$box yMin] - $halo)}]
  }
  foreach inst $banks {
    set box [$inst getBBox]
    if {[$box yMin] - $halo == $bank_y0} { set lower_top [expr {max($lower_top, [$box yMax])}] }
  }
  set upper_bottom [$core yMax]
  foreach inst $banks {
    set y [[$inst getBBox] yMin]
    if {$y >= $lower_top} { set upper_bottom [expr {min($upper_bottom, $y)}] }
  }
  set step_y [expr {($lower_top + $upper_bottom) / 2}]
  set regions [list "front end" [list [$core xMin] [$core yMin] $bank_x0 [$core yMax]]]
  set channel 0
  foreach inst [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $banks] {
    if {[$inst getOrient] ne "MY" || [[$inst getBBox] yMin] - $halo != $bank_y0} continue
    set x0 [[$inst getBBox] xMax]
    set x1 [$core xMax]
    foreach other $banks {
      set obox [$other getBBox]
      if {[$other getOrient] eq "R0" && [$obox xMin] >= $x0} { set x1 [expr {min($x1, [$obox xMin])}] }
    }
    lappend regions "channel $channel south" [list $x0 $bank_y0 $x1 $step_y] \
      "channel $channel north" [list $x0 $step_y $x1 [$core yMax]]
    incr channel
  }
  lappend regions "south band" [list $bank_x0 [$core yMin] [$core xMax] $bank_y0]
}

proc region_at {regions x y} {
  foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return $name }
  }
  return ""
}

# pins
set pin_layer_vertical_edges M4
set pin_layer_horizontal_edges M5

# power grid
set m7_width 0.16
# About 2.4 um per net over the denser rows of release 1.4 (Power grid in the specification). The
# pitch, half of it and the offset of the first strap's centre from the core edge are whole
# numbers of the 0.036 um M1 to M3 track pitch, so every rail stack's M2 pad stands at the same
# place between two tracks, as at 3.6 um. At 2.4 um two stacks in three stood 3 nm from a track,
# and signal wires ending on the next track broke the M2 end-of-line keep-out (363 markers in
# sign-off's routing check).
set m7_pitch 2.376
set m7_offset 0.9
set m6_width 0.032
set m6_pitch_rows 78
set rail_width 0.018
set via_cut_pitch_m6_m7 0.078
# M2 past the outer V1 cuts of a rail stack: the 5 nm end cap of the V1 corner rule, with margin
set m2_end_cap 0.007

# placement
set place_density 0.62

# The functional constraints hold scan_en at 0, so the timer gives its tree no slew and repair
# would leave it unbuffered for the shift mode, where it switches. Electrical repair lifts the case.
proc repair_design_with_scan_enable {args} {
  unset_case_analysis [get_ports scan_en]
  repair_design {*}$args
  set_case_analysis 0 [get_ports scan_en]
}
set region_density_limit [setting_from_env REGION_DENSITY_LIMIT 0.80]

# spare cells
# AO22x1 stands in for a 2:1 mux, which the kit lacks. The layout keeps the 40 islands (480 cells)
# of release 1.0, about 1% of the placed function.
set spare_islands 40
set spare_tie TIELOx1_ASAP7_75t_L
set spare_island {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_L
}
set spare_tile 15.0
set spare_count_range {0.008 0.015}
# Those buffers land mostly in the banks (33.1% to 36.2% of the logic), so a region's spare share
# may miss its logic share by a quarter of that share, or by one island where that is more.
set spare_share_tolerance 0.25

# scan
set scan_chains 8
set scan_core_chains 7
set scan_balance 0.05
# After the tree the chains follow the clock leaves in bands of about one leaf's height (in um)
set scan_leaf_band 8.64

# Scan twin of a flop master: same function and drive, with SI and SE (QN only)
proc scan_twin {master} {
  if {[regsub {^DFF([HL])QN(x[0-9])_} $master {SDF\1\2_} twin]} { return $twin }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
      if {[llength $inputs] != 1} { return "" }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

# No chain may end on the first stage of a synchronizer (the first_stage register of stlb_sync) or
# on any flop whose data comes from a flop of the other clock within a few cells.
set sync_first_stage *_sync.first_stage*
proc captures_other_clock {inst clock} {
  if {[string match $::sync_first_stage [$inst getName]]} { return 1 }
  set frontier [list [$inst findITerm D]]
  for {set level 0} {$level < 4} {incr level} {
    set next_frontier {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[[$source getMaster] isSequential]} {
          set clock_pin [$source findITerm CLK]
          if {$clock_pin ne "NULL" && [clock_port $clock_pin] ni [list "" $clock]} { return 1 }
        } else {
          foreach term [$source getITerms] {
            if {[$term isInputSignal]} { lappend next_frontier $term }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return 0
}

# Setup repair aims above zero in our extraction. On the first 1.7 layout sign-off read at most
# 3.7 ps below us on the endpoints within 100 ps of our worst (register data pins, the least
# favourable group), so 32 ps gives +27.6 ps at sign-off. At 48 ps the tree stage's skew stayed at
# 36 ps after the trim (Setup margin in the specification).
set setup_margin 32
set hold_margin 5
# Hold repair may take the kit's delay cells, each worth several small buffers, while the rest of
# the flow keeps them out. With buffers alone the first 1.7 layout needed 1,404 hold buffers, and
# with the delay cells 1,161.
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {margin} {
  global hold_delay_cells setup_margin
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
  set_dont_use $hold_delay_cells
}
# Hold margin of the repair on the extracted wires. Near the margin sign-off read at most 0.94 ps
# below us (1.5, an APB input) and 0.73 ps (the first 1.7 layout, 19 pins under 12 ps), so 6.5 ps
# keeps +5.3 ps at sign-off.
set eco_hold_margin 6.5
# A hold cell is removed on the extracted wires only if its pins keep this much above the margin
set hold_recovery_guard 3
set eco_slew_margin 10
set max_fanout 24

# clock tree
# The 1.0 tree spent 279 of its 345 ps at SS in seven LVT cells, and its SRAM taps loaded two trunk
# nets that the builder had balanced without them. The tree is built from SLVT cells (about 15%
# faster; 600 to 800 cells, near 1% of the block, against the SLVT limit of 32%), with a BUFx24
# root, BUFx16f and BUFx12f in the tree, the register gates at ICGx8DC and clusters of 32 sinks.
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 32
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_gate_master ICGx8DC_ASAP7_75t_SL
# Clock structure: root (the root buffer at the pin and the builder's tree below it) or legs (a
# trunk of equal legs to one branch per sink group, each subtree built alone and trimmed)
set clock_structure [setting_from_env CLOCK_STRUCTURE root]
set clock_estimate_layer M6
set clock_trunk_root BUFx24_ASAP7_75t_SL
set clock_root_inset 0.5
# The SRAM tap trunk stands this far from the root toward the SRAM gates (um); the trunks of 1.5
# and of the 1.7 runs whose taps landed within 15 ps stood 30 to 37 um from it
set clock_tap_trunk_reach 40
set clock_trunk_leg BUFx24_ASAP7_75t_SL
# Leg trim: the branch buffer's drive, strongest first, and one delay cell in front of it
set clock_trim_branches {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_trim_delays {BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
  HB4xp67_ASAP7_75t_L}
# SRAM gates drive one 25 fF clock pin over a short wire. The tap buffer's drive and then the
# gate's size trim each macro's arrival to the offset, in steps of a few ps.
# The gates of the x1 to x5 family take 50 to 140 ps into that pin at SS with 65 to 290 ps of
# slew; the DC family's x8 takes 33 ps with 40 ps.
set sram_gate_master ICGx8DC_ASAP7_75t_L
set sram_gate_trims {ICGx8DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_SL
  ICGx6p67DC_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL}
set sram_tap_buffers {BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
  BUFx24_ASAP7_75t_SL}
# A tap still early by more than this after the trim gets one delay cell in front of its gate
set sram_delay_threshold 4
set sram_delay_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L
  HB4xp67_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# A tap comes from a tree net whose driver switches at least a room before the macro's aim: the
# nearest few such nets at each room are tried.
set sram_tap_rooms {45 75 105}
set sram_tap_candidates 4
# Insertion delay and skew over the flops by corner, in ps: the clock plan's aim at SS, the
# mission's caps at TT and FF
set clock_insertion_limits {ss 300 tt 350 ff 350}
set clock_skew_limits {ss 60 tt 80 ff 80}
set sram_offset_tolerance 15
# Skew trim on the extracted tree: the earliest flop is brought within this of the latest, at SS
set clock_skew_aim 22
# A trim step keeps every hold check that the slowed leaf captures at or above this, at SS and FF
set trim_hold_floor 5.3
set sram_clock_offset 50
# Designed offset plus the gate's clock-to-output at SS, the early edge at a gate's clock pin
set sram_gate_early_estimate 106
set small_tree_limit 10

# routing
set signal_layers M2-M7
set clock_layers M2-M7
set route_iterations 64

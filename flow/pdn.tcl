# Power grid: M1 rails, M7 straps, M6 mesh over the standard cells, M2 landing pads only
source [file join [file dirname [info script]] settings.tcl]
load_checkpoint 2_floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Sizes, for the 3% static drop at TT (21 mV on each net) with the block pins on the M7 straps.
# The product stack gives the grid the M1 rails, M6 and M7, so M2 to M5 carry only the landing
# pads of the stacked vias. An 18 nm M1 rail has about 70 ohm/um, two and a half times the rail
# doubled on M2, and the drop that binds is local, at a strong clock buffer halfway between two
# stacks of its net. A strap of each net every 3.6 um halves that distance against the 7.2 um
# that the doubled rails needed, which took the worst drop from 3.15% to 1.4%. Release 1.4 has
# denser rows and a strap of each net about every 2.4 um, which takes 8 of every 37 M7 tracks. pdngen cuts the straps at the macro halos, which keeps M6
# free over the STLB banks for the westbound hit results.
# The stacked vias from the rails to M7 take the same cut pitch as the M6 to M7 vias, because
# the default V6 array breaks the 45 nm cut spacing of the deck (V6.S.1-2-3).
define_pdn_grid -name core -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch $via_cut_pitch_m6_m7

# M6 mesh
# A strap over a rail blocks the rail's stacked vias, and pdngen cannot join the two along their
# length, so each M6 strap runs in the middle of a row at minimum width, clear of the via pads on
# the rails either side.
set row_height 0.27
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch [expr {$m6_pitch_rows * $row_height}] \
  -offset [expr {($m6_pitch_rows / 4 + 0.5) * $row_height}]
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m6_m7

# Macro grids
# The macros take their supply on M4 stripes, reached from the M7 straps by stacked vias.
define_pdn_grid -name macros -macro -cells [join $macro_masters |] -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch $via_cut_pitch_m6_m7

pdngen

# M2 end caps on the rail stacks
# Without M2 rails each stack lands its V1 cuts on an M2 pad that ends 2 nm past the outer cuts.
# The V1 corner rule then wants 30 nm to a signal via, so the pads are lengthened to give each
# cut the 5 nm M2 end cap, as a rail did.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cap [expr {round($m2_end_cap * $dbu)}]
set m2 [[ord::get_db_tech] findLayer M2]
set capped 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getBlockVia]
      if {$via eq "NULL"} continue
      set boxes [$via getBoxes]
      set cuts [lmap box $boxes { expr {[[$box getTechLayer] getName] eq "V1" ? $box : [continue]} }]
      if {![llength $cuts]} continue
      set origin_x [expr {[$sbox xMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]}]
      set origin_y [expr {[$sbox yMin] - [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]}]
      set x0 [expr {$origin_x + [tcl::mathfunc::min {*}[lmap box $cuts {$box xMin}]] - $cap}]
      set x1 [expr {$origin_x + [tcl::mathfunc::max {*}[lmap box $cuts {$box xMax}]] + $cap}]
      set y0 [expr {$origin_y + [tcl::mathfunc::min {*}[lmap box $cuts {$box yMin}]]}]
      set y1 [expr {$origin_y + [tcl::mathfunc::max {*}[lmap box $cuts {$box yMax}]]}]
      odb::dbSBox_create $swire $m2 $x0 $y0 $x1 $y1 NONE
      incr capped
    }
  }
}
puts "M2 end caps on $capped rail stacks"

# Checks
check_power_grid -net VDD -error_file $reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $reports/pdn_vss.rpt

write_checkpoint 3_pdn

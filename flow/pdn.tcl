# Power grid: M1 rails doubled on M2, M7 straps, M6 mesh over the standard cells
source [file join [file dirname [info script]] settings.tcl]
load_checkpoint 2_floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid
# Sizes, for the 3% static drop at TT (21 mV on each net) with the block pins on the M7 straps.
# On average a rail carries about 0.6 uA/um, and a stacked via of its own net every 7.2 um (about
# 36 ohm a stack) keeps rail and stack under 0.5 mV. The drop that binds is local, where repair
# puts strong buffers by the macro pins and a rail runs on past its last strap into a channel
# edge. The rails are M1 doubled on M2, as the kit's own grid has them: with M1 alone the rail
# stacks broke the V1 corner rule (V1.S.3, no M2 end cap) and VSS dropped 3.15% at the clock
# root buffer. The M2 rail takes the one M2 track over each row edge, which no cell pin uses.
# The M7 pitch also sets the narrowest row piece that still meets both nets, which the
# floorplan keeps to. A 256x128 macro draws 7 mA through about 110 stacks from M7 to its M4
# stripes, about 1 mV. M7 straps take 4 of every 56 tracks. pdngen cuts the straps at the macro
# halos, which keeps M6 free over the STLB banks for the westbound hit results.
# The stacked vias from the rails to M7 take the same cut pitch as the M6 to M7 vias, because
# the default V6 array breaks the 45 nm cut spacing of the deck (V6.S.1-2-3).
define_pdn_grid -name core -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $via_cut_pitch_m6_m7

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

# Checks
check_power_grid -net VDD -error_file $reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $reports/pdn_vss.rpt

write_checkpoint 3_pdn

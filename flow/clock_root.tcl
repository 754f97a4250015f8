# core_clk root at the pin, the builder's tree below it, and a net of its own for the SRAM taps
set clock_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]

# Root
# The root buffer stands in the front-end strip beside the pin and stays there. The port net and
# the root are kept from the builder, which would otherwise add a root of its own, as in 1.4,
# where it stood 29.6 um into channel 0.
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_trunk_root] clock_root]
$root_buffer setLocation [expr {[[$block getCoreArea] xMin] + round($clock_root_inset * $dbu)}] \
  [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
$root_buffer setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clock_trunk]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $trunk_net
  }
}
[$root_buffer findITerm A] connect $clock_net
[$root_buffer findITerm Y] connect $trunk_net
detailed_placement
$root_buffer setPlacementStatus FIRM
set_dont_touch [get_cells clock_root]
set_dont_touch [get_nets core_clk]

# Tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_size $clock_cluster_size \
  {*}[setting_from_env CTS_ARGS ""]

# SRAM tap trunk
# The taps hang on an early net of their own, driven from the root net, so they never load the
# central net. In a trial with the taps on the central net, 12 tap buffers stretched it to 269 um
# and left 17 ps of wire between its branches. The trunk buffer stands a set reach from the root
# toward the middle of the SRAM gates. Beside the central buffer, as before, it stood 109 um from
# the root when the builder put that buffer in the south band, and a bank 1 tap stayed 17 ps late.
set central [lindex [lmap iterm [$trunk_net getITerms] { expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]} }] 0]
set tap_trunk [odb::dbInst_create $block [$central getMaster] sram_tap_trunk]
lassign [$root_buffer getLocation] root_x root_y
set gate_x [expr {[tcl::mathop::+ {*}[lmap entry $sram_gates { lindex [[lindex $entry 1] getLocation] 0 }]] / [llength $sram_gates]}]
set gate_y [expr {[tcl::mathop::+ {*}[lmap entry $sram_gates { lindex [[lindex $entry 1] getLocation] 1 }]] / [llength $sram_gates]}]
set reach [expr {$clock_tap_trunk_reach * $dbu / hypot($gate_x - $root_x, $gate_y - $root_y)}]
$tap_trunk setLocation [expr {round($root_x + ($gate_x - $root_x) * $reach)}] [expr {round($root_y + ($gate_y - $root_y) * $reach)}]
$tap_trunk setPlacementStatus PLACED
set tap_trunk_net [odb::dbNet_create $block sram_tap_clock]
$tap_trunk_net setSigType CLOCK
[$tap_trunk findITerm A] connect $trunk_net
[$tap_trunk findITerm Y] connect $tap_trunk_net
detailed_placement

set trunk_report [list [format "root %s at (%.1f, %.1f), central buffer %s at (%.1f, %.1f), SRAM tap trunk at (%.1f, %.1f)" \
  [$root_buffer getName] {*}[lmap v [$root_buffer getLocation] { expr {$v / double($dbu)} }] \
  [$central getName] {*}[lmap v [$central getLocation] { expr {$v / double($dbu)} }] \
  {*}[lmap v [$tap_trunk getLocation] { expr {$v / double($dbu)} }]]]

# The region check against a layout that overfills one bank channel: every cell of the parked-load
# buffer moved into the south half of channel 0. The check must fail on that region.
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
foreach master $macro_masters { read_lef $kit/lef/$master.lef }
read_db $results/[setting_from_env UTILIZATION_CHECKPOINT 4_place].odb
set reports $results/reports/overfill
file mkdir $reports

set block [ord::get_db_block]
set target "channel 0 south"
lassign [dict get [core_regions $block] $target] x0 y0 x1 y1
set moved [lmap inst [$block getInsts] {
  expr {[string match {u_mshr_file.u_parked_loads.*} [$inst getName]] ? $inst : [continue]}
}]
set columns [expr {max(1, int(sqrt([llength $moved])))}]
set index 0
foreach inst $moved {
  set x [expr {$x0 + ($x1 - $x0) * (($index % $columns) + 0.5) / $columns}]
  set y [expr {$y0 + ($y1 - $y0) * (($index / $columns) + 0.5) / ceil(double([llength $moved]) / $columns)}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  incr index
}
puts "moved [llength $moved] cells of the parked-load buffer into $target"

if {![catch {source $root/scripts/utilization.tcl} message]} {
  error "overfill: the region check passed a layout with $target overfilled"
}
if {![regexp "$target\[^\\n\]*over the limit" [exec cat $reports/utilization.txt]]} {
  error "overfill: the region check failed, but not on $target: $message"
}
puts "overfill: the region check fails as it should: $message"

# Scan swap: every flop becomes the scan flop of the same function and drive
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[string match ICG* [$master getName]]} continue
  set twin [scan_twin [$master getName]]
  if {$twin eq "" || [$db findMaster $twin] eq "NULL"} {
    lappend missing "[$inst getName] ([$master getName])"
    continue
  }

  # swapMaster needs equal pin lists, so the scan flop is a new instance that takes the old
  # connections and then the old name.
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $missing]} {
  error "no scan twin for [llength $missing] flops, such as [lindex $missing 0]"
}
puts "scan swap: $swapped flops"

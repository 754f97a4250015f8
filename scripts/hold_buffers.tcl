# Hold buffers of a checkpoint (HOLD_CHECKPOINT, default final): count, region and the unit they feed
source [file join [file dirname [info script]] .. flow settings.tcl]
set checkpoint [setting_from_env HOLD_CHECKPOINT final]
read_libraries [list ss]
read_db $results/$checkpoint.odb
set block [ord::get_db_block]
set regions [core_regions $block]

# Unit of a cell name: the first level of the hierarchy, banks and ports by their index
proc unit_of {name} {
  if {[regexp {^(g_bank\[[0-9]+\]|g_port\[[0-9]+\]|u_[a-z_]+)[.]} $name -> unit]} {
    regsub {\[[0-9]+\]} $unit "" unit
    return $unit
  }
  return "top"
}

# The hold repair names its buffers holdN. A chain of them is followed to the cells that it feeds.
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  incr total
  lassign [$inst getLocation] x y
  set region [region_at $regions $x $y]
  incr by_region($region)
  set frontier [list $inst]
  set units {}
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} continue
          set load [$sink getInst]
          if {[regexp {^hold[0-9]+$} [$load getName]]} {
            lappend next $load
          } else {
            lappend units [unit_of [$load getName]]
          }
        }
      }
    }
    set frontier $next
  }
  foreach unit [lsort -unique $units] { incr by_unit($unit) }
  incr by_master([[$inst getMaster] getName])
}

set lines [list "checkpoint $checkpoint: $total hold buffers"]
lappend lines "by region"
foreach name [lsort [array names by_region]] {
  lappend lines [format "  %-14s %6d" [expr {$name eq "" ? "outside" : $name}] $by_region($name)]
}
lappend lines "by the unit of the cells they feed (a buffer that feeds two units counts in each)"
foreach name [lsort [array names by_unit]] { lappend lines [format "  %-20s %6d" $name $by_unit($name)] }
lappend lines "by cell"
foreach name [lsort [array names by_master]] { lappend lines [format "  %-28s %6d" $name $by_master($name)] }

set file [open $reports/hold_buffers_$checkpoint.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$total == 0} { error "hold_buffers: no hold buffer found in $checkpoint" }

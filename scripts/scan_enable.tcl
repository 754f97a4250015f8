# scan_en in the shift mode at one corner (SCAN_CORNER, default ss): worst setup and hold into each
# clock's registers and gates, and the slew over its buffer tree, on the final layout
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner [setting_from_env SCAN_CORNER ss]
set checkpoint [setting_from_env SCAN_CHECKPOINT final]

set_thread_count $threads
read_libraries [list $corner]
read_db $results/$checkpoint.odb
set ::clock_tree_built 1
read_sdc $root/constraints/stlb_shift.sdc
source $rc_file
set_propagated_clock [all_clocks]
read_spef $results/$checkpoint.spef

# Worst path from scan_en into the sequential cells of each clock: flops, gates and macros
set lines [list "scan_en in the shift mode at [string toupper $corner], $checkpoint, slack in ps"]
lappend lines [format "%-8s %-6s %9s  %s" clock check slack endpoint]
set worst ""
foreach clock {core_clk pclk} {
  set sinks [all_registers -clock $clock]
  foreach check {max min} {
    set path [find_timing_paths -from [get_ports scan_en] -to $sinks -path_delay $check]
    if {$path eq ""} { error "scan_enable: no $check path from scan_en to $clock" }
    set slack [get_property $path slack]
    lappend lines [format "%-8s %-6s %9.1f  %s" $clock [expr {$check eq "max" ? "setup" : "hold"}] $slack \
      [get_full_name [get_property $path endpoint]]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
}

# Slew over the enable's tree: every pin that the port reaches through buffers and delay cells
set block [ord::get_db_block]
set frontier [list [[$block findBTerm scan_en] getNet]]
set worst_slew 0.0
set worst_pin ""
set pins 0
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      incr pins
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin $name
        }
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
  }
  set frontier $next
}
lappend lines [format "slew: worst %.1f ps over %d pins of the tree, at %s" $worst_slew $pins $worst_pin]
lappend lines [format "%s worst scan_en slack %.1f ps" [expr {$worst >= 0 ? "PASS" : "FAIL"}] $worst]

set file [open $reports/scan_enable_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$worst < 0} { error "scan_enable: a scan_en path misses at $corner" }

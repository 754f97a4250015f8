# Functional timing of the final layout at another core_clk period (GRADE_PERIOD in ps, default
# 1111, the 900 MHz part) at one corner (GRADE_CORNER, default ss)
source [file join [file dirname [info script]] .. flow settings.tcl]
set period [setting_from_env GRADE_PERIOD 1111]
set corner [setting_from_env GRADE_CORNER ss]

# A copy of the constraints with the functional period changed and nothing else
set folder $results/grade_$period/constraints
file delete -force $folder
file mkdir [file dirname $folder]
file copy $root/constraints $folder
set channel [open $folder/core_clock.tcl r]
set text [read $channel]
close $channel
if {![regsub -line {^set core_clk_functional_period \d+$} $text "set core_clk_functional_period $period" text]} {
  error "grade_timing: no functional period in constraints/core_clock.tcl"
}
set channel [open $folder/core_clock.tcl w]
puts -nonewline $channel $text
close $channel

set_thread_count $threads
read_libraries [list $corner]
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $folder/stlb_func.sdc
source $rc_file
set_propagated_clock [all_clocks]
read_spef $results/final.spef

set lines [list [format "functional mode at %s, core_clk %s ps, final layout" [string toupper $corner] $period]]
foreach {check name} {max setup min hold} {
  # One worst path comes back for each path group
  set path ""
  foreach candidate [find_timing_paths -path_delay $check] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} { set path $candidate }
  }
  if {$path eq ""} { error "grade_timing: no $name path" }
  set slack [get_property $path slack]
  set failing [llength [find_timing_paths -path_delay $check -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0]]
  lappend lines [format "%-6s worst %8.1f ps, failing endpoints %d, %s to %s" $name $slack $failing \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set file [open $reports/grade_${period}_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Port slacks of a hand-off model against the block on its SPEF, one mode, corner and side a session
source [file join [file dirname [info script]] .. flow settings.tcl]
set mode [setting_from_env COMPARE_MODE func]
set corner [setting_from_env COMPARE_CORNER ss]
set side [setting_from_env COMPARE_SIDE block]
set out_file $::env(COMPARE_OUT)

# Ports, budgets and period by mode
# The shift period is read from the shift SDC, and scan_en is timed there because the functional
# model holds it at 0 and has no arcs for it.
switch $mode {
  func {
    source $root/constraints/core_clock.tcl
    set period $core_clk_functional_period
    set input_port {lk0_req_vpn[0]}
    set input_budget 445
    set output_port lk0_rsp_valid
    set output_budget 500
  }
  shift {
    set channel [open $root/constraints/stlb_shift.sdc r]
    set found [regexp -line {^set core_clk_period (\S+)$} [read $channel] -> period]
    close $channel
    if {!$found || ![string is double -strict $period]} { error "model_compare: no core_clk period in stlb_shift.sdc" }
    set input_port scan_en
    set input_budget 5000
    set output_port {scan_out[0]}
    set output_budget 5000
  }
  default { error "model_compare: no mode $mode, only func and shift" }
}

set_thread_count $threads
if {$side eq "block"} {
  read_libraries [list $corner]
  read_verilog $results/final.v
  link_design $design
  read_spef $results/final.spef
} else {
  # A wrapper with the block's ports, so that the model is timed as an instance
  set channel [open $results/final.v r]
  set declarations {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $design\\M" $line]} { set inside 1; continue }
    if {!$inside} continue
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
      lappend declarations [list $direction [string trim $range] $port]
    } elseif {[llength $declarations]} {
      break
    }
  }
  close $channel
  if {![llength $declarations]} { error "model_compare: no ports of $design in $results/final.v" }
  set wrapper [file dirname $out_file]/${design}_model_top.v
  set channel [open $wrapper w]
  puts $channel "module ${design}_model_top ([join [lmap item $declarations { lindex $item 2 }] {, }]);"
  foreach item $declarations { puts $channel "  [lindex $item 0] [lindex $item 1] [lindex $item 2];" }
  puts $channel "  $design u_block ([join [lmap item $declarations { format ".%s(%s)" [lindex $item 2] [lindex $item 2] }] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_liberty $results/views/${design}_${mode}_$corner.lib
  read_verilog $wrapper
  link_design ${design}_model_top
}

# Same budgets on both sides, no driving cell and no uncertainty
create_clock -name core_clk -period $period [get_ports core_clk]
set_input_delay $input_budget -max -clock core_clk [get_ports $input_port]
set_input_delay 0 -min -clock core_clk [get_ports $input_port]
set_output_delay $output_budget -max -clock core_clk [get_ports $output_port]
set_output_delay 0 -min -clock core_clk [get_ports $output_port]
set_load 4 [get_ports $output_port]

# The model's clock tree paths count only with a propagated clock, and its arcs carry the derates.
set_propagated_clock [all_clocks]
if {$side eq "block"} { source $root/constraints/derates.tcl }

set out [open $out_file w]
foreach port [list $input_port $output_port] {
  set object [get_ports $port]
  puts $out "$port\tsetup\t[get_property $object slack_max]"
  puts $out "$port\thold\t[get_property $object slack_min]"
}
close $out
puts "model_compare: $out_file"

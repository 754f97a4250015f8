# Port slacks of the hand-off timing model against the block on its own SPEF, one corner and side a session
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner [setting_from_env COMPARE_CORNER ss]
set side [setting_from_env COMPARE_SIDE block]
set out_file $::env(COMPARE_OUT)
set input_port {lk0_req_vpn[0]}
set output_port lk0_rsp_valid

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
  read_liberty $results/views/${design}_$corner.lib
  read_verilog $wrapper
  link_design ${design}_model_top
}

# Same budgets on both sides, no driving cell and no uncertainty
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_input_delay 445 -max -clock core_clk [get_ports $input_port]
set_input_delay 0 -min -clock core_clk [get_ports $input_port]
set_output_delay 500 -max -clock core_clk [get_ports $output_port]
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

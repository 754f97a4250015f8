# Worst slacks of one SDC at one corner, on the final netlist and SPEF
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner [setting_from_env READBACK_CORNER ss]
set sdc_file $::env(READBACK_SDC)
set out_file $::env(READBACK_OUT)

set_thread_count $threads
read_libraries [list $corner]
read_verilog $results/final.v
link_design $design
read_spef $results/final.spef

# The source SDC counts port delays from the tree only once this is set.
set ::clock_tree_built 1

# The markers let the check find warnings raised while the SDC is read.
puts "readback: reading $sdc_file"
read_sdc $sdc_file
puts "readback: read"
set_propagated_clock [all_clocks]

# Loads set after an arrival query are timed wrongly until the parasitics are read again.
read_spef $results/final.spef

# Checks as sign-off times them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst slacks, whole block and at each port
set out [open $out_file w]
puts $out "worst\tsetup\t[worst_slack -max]"
puts $out "worst\thold\t[worst_slack -min]"

# Port slacks without clock reconvergence credit. The credit depends on where the reference
# register sits in the tree, and the source SDC takes another register at SS than at FF, so no
# single hand-off register can match it at both. Without the credit a port slack depends only on
# the delays and the reference's arrival, which the hand-off SDC must reproduce.
set sta_crpr_enabled 0
foreach {kind ports} [list input [all_inputs] output [all_outputs]] {
  foreach port $ports {
    puts $out "$kind\t[get_full_name $port]\t[get_property $port slack_max]\t[get_property $port slack_min]"
  }
}
close $out
puts "readback: $out_file"

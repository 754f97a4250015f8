# Wire parasitics for the M7 stack, taken from the platform's correlated setRC.tcl

set rc_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set rc_channel [open $rc_source r]
set rc_lines [split [read $rc_channel] "\n"]
close $rc_channel

# Layers and vias of the product stack
# The kit's file also sets M8, M9, V7 and V8, which the trimmed technology lacks, so it is read line by line.
set rc_wanted {M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6}
set rc_found {}
set rc_signal ""
foreach line $rc_lines {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+(.*)$} $line -> kind name values]} {
        if {$name in $rc_wanted} {
            set_layer_rc -$kind $name {*}$values
            lappend rc_found $name
        }
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+(.*)$} $line -> values]} {
        set rc_signal $values
    }
}
foreach name $rc_wanted {
    if {$name ni $rc_found} {
        error "rc: $rc_source sets no value for $name"
    }
}
if {$rc_signal eq ""} {
    error "rc: $rc_source sets no signal wire value"
}

# Signal and clock estimates
# Clock wires are estimated on M5 (19 mohm/um), not at the kit's clock average of 51 mohm/um, because the tree is routed there.
set_wire_rc -signal {*}$rc_signal
set_wire_rc -clock -layer M5

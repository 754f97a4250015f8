# Liberty timing model of one mode and corner, and the abstract LEF with the functional SS one
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]
set mode [setting_from_env VIEW_MODE func]
set corner [setting_from_env VIEW_CORNER ss]
set views $results/views

set_thread_count $threads
read_libraries [list $corner]
read_db $results/final.odb
read_spef $results/final.spef

# The model counts a port's driving cell into every arc (25 ps on the clock pins), and the drivers
# belong to the level above, so the stand-alone SDC is read without its set_driving_cell lines.
# set_drive 0 does not help here, because a driving cell, once set, wins over it.
set channel [open $views/stlb_${mode}_$corner.sdc r]
set lines [split [read $channel] "\n"]
close $channel
set undriven $results/views_${mode}_${corner}_undriven.sdc
set channel [open $undriven w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] "\n"]
close $channel
read_sdc $undriven
set_propagated_clock [all_clocks]
read_spef $results/final.spef

set model $views/stlb_${mode}_$corner.lib
write_timing_model -library_name stlb_${mode}_$corner $model

# The mean register arrival behind the clock pin goes into the library comment, because the model
# gives only the earliest and latest sink, and the port budgets count from the mean.
set means [lmap clock [lmap object [all_clocks] { get_name $object }] {
  format "%s %.1f ps" $clock [mean_arrival [clock_arrivals $clock [tree_registers $clock] [list $corner]] $corner]
}]
set channel [open $model r]
set text [read $channel]
close $channel
if {![regsub {comment : "[^"]*";} $text "comment : \"mean register clock arrival [join $means {, }]\";" text]} {
  error "views: no comment attribute in $model"
}

# Derates on clock to output
# The model writer leaves the SDC's derates out of the clock-to-output arcs, although its setup and
# hold arcs carry them: 383.5 ps against the block's 403.5 ps on lk0_rsp_valid at SS. The clock
# reaches the model's pin with no latency, so the whole arc scales, and we scale its delay tables
# by the late derate, and by the early one in the early groups (those with an sdf_cond).
regexp -line {^set_timing_derate -early ([\d.]+)$} [join $lines "\n"] -> early
regexp -line {^set_timing_derate -late ([\d.]+)$} [join $lines "\n"] -> late
set scaled {}
set arc ""
set scaling 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*timing\(\) \{} $line]} {
    set arc ""
  } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    append arc $type
  } elseif {[regexp {sdf_cond} $line]} {
    append arc " early"
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line] && [string match *_edge* $arc]} {
    set scaling [expr {[string match "* early" $arc] ? $early : $late}]
  } elseif {$scaling && [regexp {^\s*\}} $line]} {
    set scaling 0
  } elseif {$scaling} {
    regsub -all {[-\d.]+(?:e[-+]?\d+)?} $line {[format %.2f [expr {& * $scaling}]]} line
    set line [subst -nobackslashes -novariables $line]
  }
  lappend scaled $line
}
set text [join $scaled "\n"]

set channel [open $model w]
puts -nonewline $channel $text
close $channel

# Abstract
# The block uses every layer of the product stack, so each layer in use is blocked over the whole
# die, and the chip's router never takes a track over the block.
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/stlb.lef
}

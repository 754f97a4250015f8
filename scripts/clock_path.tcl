# core_clk clock paths level by level at one corner (CLOCK_CORNER: ss, tt or ff)
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner [setting_from_env CLOCK_CORNER ss]
set checkpoint [setting_from_env CLOCK_CHECKPOINT final]
if {![regexp {^(6|7|final)} $checkpoint]} { error "clock_path: $checkpoint has no routed wires" }
load_checkpoint $checkpoint [list $corner]
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $reports/clock_path_$corner.spef
read_spef $reports/clock_path_$corner.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "clock_path: no $edge arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

# Sinks, counted as the clock report counts them
set flops {}
set srams {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} continue
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || "core_clk" ni [get_property $clocks name]} continue
  lappend flops [list $pin [arrival $pin rise]]
}
foreach pin [get_pins -hierarchical */clk] {
  if {[get_property [get_property $pin instance] ref_name] ni $macro_masters} continue
  lappend srams [list $pin [arrival $pin rise]]
}
if {![llength $flops] || ![llength $srams]} { error "clock_path: no core_clk sinks found" }

set flops [lsort -real -index 1 $flops]
set slowest [lindex [lsort -real -index 1 [concat $flops $srams]] end]
set earliest [lindex $flops 0]
set latest [lindex $flops end]

# Routed length by layer, rule, fanout and resistance of a net
proc wire_facts {net} {
  global dbu wire_cache
  set name [$net getName]
  if {[info exists wire_cache($name)]} { return $wire_cache($name) }
  set layers {}
  set total 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set length [expr {[$shape getLength] / double($dbu)}]
      set sofar [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : 0.0}]
      dict set layers $layer [expr {$sofar + $length}]
      set total [expr {$total + $length}]
    }
  }
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
  set loads [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
  set resistance [$net getTotalResistance]
  set wire_cache($name) [dict create length $total layers [lsort -stride 2 $layers] rule $rule fanout $loads \
    resistance $resistance]
  return $wire_cache($name)
}

proc layer_text {layers} {
  join [lmap {layer length} $layers { format "%s %.1f" $layer $length }] ", "
}

proc vt_of {master} {
  if {[regexp {_(SL|L|R)$} $master -> flavour]} { return [dict get {SL SLVT L LVT R RVT} $flavour] }
  return "-"
}

# Input pin that carries the clock through a tree cell
proc clock_input {inst} {
  set input [$inst findITerm CLK]
  if {$input ne "NULL"} { return $input }
  set inputs [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {[llength $inputs] != 1} { error "clock_path: no single clock input on [$inst getName]" }
  return [lindex $inputs 0]
}

# Levels from the port to a sink, each {instance master vt net cell wire arrival slew}
# The port arrives at 0 and the driving cell of the SDC is timed into the first wire, so level 0
# holds the port with no cell delay.
proc clock_levels {sink} {
  set levels {}
  set load $sink
  set edge rise
  set iterm [sta::sta_to_db_pin $sink]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "clock_path: [get_full_name $load] is not connected" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      set port [get_ports [$bterm getName]]
      set out [arrival $port $edge]
      set wire [expr {[arrival $load $edge] - $out}]
      set slew [get_property $load slew_max_$edge]
      return [linsert $levels 0 [list [$bterm getName] port - $net 0.0 $wire $out $slew]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "clock_path: no driver on [$net getName]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set iterm [clock_input $inst]
    set input [sta::db_to_sta_pin $iterm]
    set output [sta::db_to_sta_pin $driver]
    set input_edge [expr {[string match INV* $master] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
    set out [arrival $output $edge]
    set cell [expr {$out - [arrival $input $input_edge]}]
    set wire [expr {[arrival $load $edge] - $out}]
    set levels [linsert $levels 0 [list [$inst getName] $master [vt_of $master] $net $cell $wire $out \
      [get_property $load slew_max_$edge]]]
    set load $input
    set edge $input_edge
  }
  error "clock_path: no port within 32 levels of [get_full_name $sink]"
}

proc path_table {title sink} {
  set lines [list "" [format "%s %s, arrival %.1f ps" $title [get_full_name [lindex $sink 0]] [lindex $sink 1]]]
  lappend lines [format "%3s %-52s %-18s %-4s %6s %6s %6s %7s %6s %7s %-9s %s" level instance master vt fanout \
    cell wire arrival slew length rule "layers (um)"]
  set cell_sum 0.0
  set wire_sum 0.0
  set gates 0
  set level 0
  foreach entry [clock_levels [lindex $sink 0]] {
    lassign $entry name master vt net cell wire out slew
    set facts [wire_facts $net]
    lappend lines [format "%3d %-52s %-18s %-4s %6d %6.1f %6.1f %7.1f %6.1f %7.1f %-9s %s" $level \
      [string map {\\ ""} $name] $master $vt \
      [dict get $facts fanout] $cell $wire [expr {$out + $wire}] $slew [dict get $facts length] \
      [dict get $facts rule] [layer_text [dict get $facts layers]]]
    set cell_sum [expr {$cell_sum + $cell}]
    set wire_sum [expr {$wire_sum + $wire}]
    incr gates [string match ICG* $master]
    incr level
  }
  lappend lines [format "sum: cell %.1f ps, wire %.1f ps, %d cells between port and sink (%d clock gates)" \
    $cell_sum $wire_sum [expr {$level - 1}] $gates]
  return $lines
}

set lines {}
lappend lines [format "corner %s, checkpoint %s, %d flops and %d SRAM clock pins on core_clk" $corner $checkpoint \
  [llength $flops] [llength $srams]]
lappend lines [format "slowest sink %.1f ps, flops %.1f to %.1f ps, skew %.1f ps" [lindex $slowest 1] \
  [lindex $earliest 1] [lindex $latest 1] [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
lappend lines {*}[path_table "slowest sink" $slowest]
lappend lines {*}[path_table "latest flop" $latest]
lappend lines {*}[path_table "earliest flop" $earliest]

# Where the skew pair parts
set late_levels [clock_levels [lindex $latest 0]]
set early_levels [clock_levels [lindex $earliest 0]]
set shared 0
while {$shared < min([llength $late_levels], [llength $early_levels]) &&
       [lindex $late_levels $shared 0] eq [lindex $early_levels $shared 0]} {
  incr shared
}
set branch [lindex $late_levels [expr {$shared - 1}]]
foreach side {late early} levels [list $late_levels $early_levels] {
  set cell 0.0
  set wire [lindex $levels [expr {$shared - 1}] 5]
  foreach entry [lrange $levels $shared end] {
    set cell [expr {$cell + [lindex $entry 4]}]
    set wire [expr {$wire + [lindex $entry 5]}]
  }
  set ${side}_cell $cell
  set ${side}_wire $wire
}
lappend lines ""
lappend lines [format "skew pair parts after level %d (%s, net %s)" [expr {$shared - 1}] [lindex $branch 0] \
  [[lindex $branch 3] getName]]
lappend lines [format "after the branch: late cell %.1f wire %.1f, early cell %.1f wire %.1f ps" \
  $late_cell $late_wire $early_cell $early_wire]
lappend lines [format "difference: cell %.1f wire %.1f ps" [expr {$late_cell - $early_cell}] \
  [expr {$late_wire - $early_wire}]]

# Tree nets by depth, from the port down
set depth_nets [dict create 0 [list [[$block findBTerm core_clk] getNet]]]
set sink_depth {}
set tree_cells {}
for {set depth 0} {[dict exists $depth_nets $depth]} {incr depth} {
  foreach net [dict get $depth_nets $depth] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set outputs [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
      set clocked [lmap term $outputs {
        expr {[sta::is_clock [sta::db_to_sta_pin $term]] ? $term : [continue]}
      }]
      if {[llength $clocked] && [[$iterm getMTerm] getName] in {A CLK}} {
        dict set tree_cells [$inst getName] 1
        foreach term $clocked {
          if {[$term getNet] ne "NULL"} { dict lappend depth_nets [expr {$depth + 1}] [$term getNet] }
        }
      } else {
        dict set sink_depth [$inst getName]/[[$iterm getMTerm] getName] $depth
      }
    }
  }
}

lappend lines ""
lappend lines "tree nets by depth (cells from the port to the net, driver included)"
lappend lines [format "%5s %5s %-44s %7s %7s %8s %8s %7s %7s %6s" depth nets drivers fanout max length max \
  M2-M4 M5-M7 ndr]
dict for {depth nets} $depth_nets {
  set masters {}
  set fanouts {}
  set lengths {}
  set low 0.0
  set high 0.0
  set rules 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    dict incr masters [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    set facts [wire_facts $net]
    lappend fanouts [dict get $facts fanout]
    lappend lengths [dict get $facts length]
    incr rules [expr {[dict get $facts rule] ne "-"}]
    dict for {layer length} [dict get $facts layers] {
      if {$layer in {M1 M2 M3 M4}} { set low [expr {$low + $length}] } else { set high [expr {$high + $length}] }
    }
  }
  set count [llength $nets]
  set names [join [lmap {master number} $masters { string cat [regsub {_ASAP7_75t} $master ""] " " $number }] ", "]
  lappend lines [format "%5d %5d %-44s %7.1f %7d %8.1f %8.1f %7.0f %7.0f %6d" $depth $count $names \
    [expr {[tcl::mathop::+ {*}$fanouts] / double($count)}] [tcl::mathfunc::max {*}$fanouts] \
    [expr {[tcl::mathop::+ {*}$lengths] / $count}] [tcl::mathfunc::max {*}$lengths] $low $high $rules]
}

# Clock gates by what they drive
set gate_loads {}
dict for {depth nets} $depth_nets {
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    set buffers 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[dict exists $tree_cells [[$iterm getInst] getName]]} { incr buffers } else { incr sinks }
    }
    dict lappend gate_loads [expr {$sinks ? "sinks" : ($buffers == 1 ? "1 buffer" : "$buffers buffers")}] $depth
  }
}
lappend lines ""
lappend lines [format "%-20s %6s %s" "clock gates driving" gates "at depth"]
foreach kind [lsort [dict keys $gate_loads]] {
  set depths [dict get $gate_loads $kind]
  set counts {}
  foreach depth $depths { dict incr counts $depth }
  set spread [lmap depth [lsort -integer [dict keys $counts]] { string cat $depth ": " [dict get $counts $depth] }]
  lappend lines [format "%-20s %6d %s" $kind [llength $depths] [join $spread ", "]]
}

# Trunk nets, with the SRAM clock buffers hung on them
proc sram_taps {net} {
  global macro_masters
  set taps 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] in $macro_masters} { incr taps; break }
    }
  }
  return $taps
}

lappend lines ""
lappend lines "nets with a non-default rule, extracted resistance"
lappend lines [format "%-24s %5s %6s %5s %7s %7s %6s  %s" net depth fanout taps "um" ohm ohm/um "layers (um)"]
dict for {depth nets} $depth_nets {
  foreach net $nets {
    set facts [wire_facts $net]
    if {[dict get $facts rule] eq "-" || [dict get $facts length] == 0} continue
    lappend lines [format "%-24s %5d %6d %5d %7.1f %7.1f %6.1f  %s" [$net getName] $depth \
      [dict get $facts fanout] [sram_taps $net] [dict get $facts length] [dict get $facts resistance] \
      [expr {[dict get $facts resistance] / [dict get $facts length]}] [layer_text [dict get $facts layers]]]
  }
}

# Flops by the number of cells between port and clock pin
set histogram {}
foreach flop $flops {
  lassign $flop pin time
  set iterm [sta::sta_to_db_pin $pin]
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  if {![dict exists $sink_depth $name]} {
    error "clock_path: [get_full_name $pin] is not below the core_clk port"
  }
  dict lappend histogram [dict get $sink_depth $name] $time
}
lappend lines ""
lappend lines [format "%6s %6s %8s %8s %8s" cells flops earliest mean latest]
foreach depth [lsort -integer [dict keys $histogram]] {
  set times [dict get $histogram $depth]
  lappend lines [format "%6d %6d %8.1f %8.1f %8.1f" $depth [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

set file [open $reports/clock_path_$corner.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

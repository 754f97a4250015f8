# Clock arrivals at the registers, for the hand-off views

# Sinks as the sign-off SDC procedures count them: no macros and no clock gates
proc tree_registers {clock} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lappend registers $pin
  }
  return $registers
}

# {pin {corner {early late}}} of the rising edge
proc clock_arrivals {clock pins corners} {
  set head "($clock ^) r "
  set found {}
  foreach pin $pins {
    foreach corner $corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
        dict set found [get_full_name $pin] $corner [list $early $late]
      }
    }
  }
  return $found
}

# Mean of the midpoints between early and late at one corner
proc mean_arrival {arrivals corner} {
  set middles [lmap {pin times} $arrivals { expr {[tcl::mathop::+ {*}[dict get $times $corner]] / 2} }]
  expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}
}

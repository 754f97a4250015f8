# Class of a path, first by its ports, then by the SRAMs and their gates, then by the unit it ends in
proc pin_master {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {$cells eq ""} { return "" }
  get_property $cells ref_name
}

proc path_point {name} {
  set port [get_ports -quiet $name]
  if {$port ne ""} { return $port }
  get_pins $name
}

proc path_class {start end start_master} {
  global macro_masters
  if {$start eq "scan_en"} { return "scan_en" }
  if {[string match lk*_req_* $start]} { return "lookup in" }
  if {[regexp {^(fl_|inv_|ctx_|core_rst_n)} $start]} { return "control in" }
  if {[string match axi_* $start]} { return "AXI in" }
  if {[regexp {^(lk[0-9]*_rsp_|lk[0-9]*_req_ready)} $end]} { return "response out" }
  if {[regexp {^(inv_ready|inv_done|ctx_idle)$} $end]} { return "control out" }
  if {[string match axi_* $end]} { return "AXI out" }
  if {[regexp {^p[a-z]+} $start] || [regexp {^p[a-z]+} $end] || [string match scan_* $start]
      || [string match scan_* $end]} { return "APB and scan ports" }
  if {$start_master in $macro_masters} {
    if {[string match *u_walk_cache* $end]} { return "walk cache read" }
    return "SRAM read stage"
  }
  if {[regexp {u_sram\.u_clock_gate\.u_icg/ENA$} $end]} { return "SRAM gate enables" }
  if {[string match *u_mshr_file* $end] || [string match *u_mshr_file* $start]} { return "merge and wakeup" }
  if {[regexp {u_walker|u_walk_cache|u_axi_read} $end]} { return "walker and walk cache" }
  if {[string match *u_bank* $end]} { return "bank and fill" }
  return "other registers"
}

set classes {"lookup in" "response out" "control in" "control out" "AXI in" "AXI out" "APB and scan ports"
  "SRAM read stage" "walk cache read" "SRAM gate enables" "merge and wakeup" "walker and walk cache"
  "bank and fill" "other registers" "scan_en"}

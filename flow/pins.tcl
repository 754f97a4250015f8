# Pin plan (Pins in the specification)
# Each interface is a group. A group's pins run in one direction along its edge (up the west and
# east edges, east along the south edge), ports in the order of the RTL, bits from 0, one pin a
# pitch, with a gap of four pitches between groups.

set pin_pitch {left 0.192 right 0.192 bottom 0.144}
set pin_group_gap 4

proc lookup_ports {n} {
  lmap port {req_valid req_ready req_vpn req_asid req_lqid rsp_valid rsp_lqid rsp_ppn rsp_attr rsp_fault} {
    string cat lk${n}_ $port
  }
}

# name edge ports
set pin_groups [list \
  lookup_0 left [lookup_ports 0] \
  lookup_1 left [lookup_ports 1] \
  lookup_2 left [lookup_ports 2] \
  clock left {core_clk core_rst_n} \
  flush left {fl_valid fl_lqid} \
  invalidation left {inv_valid inv_ready inv_by_asid inv_vpn inv_asid inv_done} \
  context left {ctx_root_ppn ctx_idle} \
  axi_read_address right {axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst \
    axi_arcache axi_arprot} \
  axi_read_data right {axi_rvalid axi_rready axi_rid axi_rdata axi_rresp axi_rlast} \
  apb bottom {pclk presetn psel penable pwrite paddr pwdata prdata pready pslverr} \
  scan bottom {scan_en scan_in scan_out}]

# Port bits of a group in plan order, found by query
proc group_bits {ports} {
  set block [ord::get_db_block]
  set bits {}
  foreach port $ports {
    if {[$block findBTerm $port] ne "NULL"} {
      lappend bits $port
      continue
    }
    set found [lmap bterm [$block getBTerms] {
      expr {[string match "${port}\\\[*\\\]" [$bterm getName]] ? [$bterm getName] : [continue]}
    }]
    if {![llength $found]} { error "pin plan: no port $port" }
    lappend bits {*}[lsort -dictionary $found]
  }
  return $bits
}

proc pin_group {group} {
  foreach {name edge ports} $::pin_groups {
    if {$name eq $group} { return [list $edge $ports] }
  }
  error "pin plan: no group $group"
}

proc group_span {group} {
  lassign [pin_group $group] edge ports
  expr {([llength [group_bits $ports]] - 1) * [dict get $::pin_pitch $edge]}
}

# Track nearest to a coordinate, in um, on the layer's tracks across the edge
proc on_track {layer coordinate axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  expr {($origin + round(($coordinate * $dbu - $origin) / double($step)) * $step) / double($dbu)}
}

# Place a group with its first pin at start (um along its edge)
proc place_group {group start} {
  global pin_pitch pin_layer_vertical_edges pin_layer_horizontal_edges
  lassign [pin_group $group] edge ports
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [dict get $pin_pitch $edge]
  set depth 0.084
  if {$edge eq "bottom"} {
    set layer $pin_layer_horizontal_edges
    set position [on_track $layer $start x]
  } else {
    set layer $pin_layer_vertical_edges
    set position [on_track $layer $start y]
  }
  set first $position
  foreach bit [group_bits $ports] {
    switch $edge {
      left { set location [list [expr {$depth / 2}] $position]; set size [list $depth 0.024] }
      right { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $position]; set size [list $depth 0.024] }
      bottom { set location [list $position [expr {$depth / 2}]]; set size [list 0.024 $depth] }
    }
    place_pin -pin_name $bit -layer $layer -location $location -pin_size $size
    set position [expr {$position + $pitch}]
  }
  return [list $first [expr {$position - $pitch}]]
}

# West: the clock at mid-height among the lookup groups (port 2 below it, ports 1 and 0 above);
# flush, invalidation and context below the banks, from the banks down.
# East: the AXI read channels centred on the south band. South: the APB group centred on the
# walk cache's way 0 channel, the scan group on its way 1 channel.
proc place_planned_pins {mid_y bank_y0 south_mid_y apb_x scan_x} {
  global pin_pitch pin_group_gap
  set p [dict get $pin_pitch left]
  set gap [expr {$pin_group_gap * $p}]
  lassign [place_group clock $mid_y] low high
  set top [lindex [place_group lookup_1 [expr {$high + $gap}]] 1]
  place_group lookup_0 [expr {$top + $gap}]
  place_group lookup_2 [expr {$low - $gap - [group_span lookup_2]}]
  set next [expr {$bank_y0 - $gap}]
  foreach group {flush invalidation context} {
    set next [expr {[lindex [place_group $group [expr {$next - [group_span $group]}]] 0] - $gap}]
  }
  set span [expr {[group_span axi_read_data] + [group_span axi_read_address] + $gap}]
  set high [lindex [place_group axi_read_data [expr {$south_mid_y - $span / 2}]] 1]
  place_group axi_read_address [expr {$high + $gap}]
  place_group apb [expr {$apb_x - [group_span apb] / 2}]
  place_group scan [expr {$scan_x - [group_span scan] / 2}]
}

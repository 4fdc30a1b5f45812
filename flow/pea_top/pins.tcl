source flow/scripts/edge_pins.tcl

# Ports whose names, without the bit index, match one of the patterns, in pattern order and then by bit.
proc ports_matching {patterns} {
  global block
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern [regsub {\[\d+\]$} $name {}]] && $name ni $names} { lappend group $name }
    }
    if {![llength $group]} { error "pin pattern $pattern matches no port" }
    lappend names {*}[lsort -command compare_bits $group]
  }
  return $names
}

proc centre_y {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# LINK
# Each link pin sits at the height of the tile pin that it feeds, so the wire across the west strip is straight.
# The link enters tile 0 in row A and leaves tile 7, whose east edge faces the west edge in row B.
set link_pins {link_rst_n u_tile_0 link_in_rst_n}
foreach port [ports_matching {link_in_valid link_in_data}] {
  lappend link_pins $port u_tile_0 $port
}
foreach port [ports_matching {link_out_valid link_out_data}] {
  lappend link_pins $port u_tile_7 $port
}
foreach {port tile pin} $link_pins {
  set iterm [[$block findInst $tile] findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $tile/$pin for the port $port" }
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set box [$iterm getBBox]
  place_edge_pin $port west [[$shape getTechLayer] getName] [centre_y $box]
}

# WEST EDGE
# The clock enters at the centre band. The broadcast, the core reset and the scan inputs lie between it and row
# A, and the flags and scan outputs between it and row B, beside the BC0 and flag registers of the west strip.
set row_a_bottom [expr {[[[$block findInst u_tile_0] getBBox] yMin] / double($dbu)}]
set row_b_top [expr {[[[$block findInst u_tile_7] getBBox] yMax] / double($dbu)}]
set centre [expr {($row_a_bottom + $row_b_top) / 2}]
set layer [dict get $pin_layers west]
set margin 2.0
set clock_gap 1.0

set clock_track ""
foreach track [free_tracks $layer [expr {$centre - 0.5}] [expr {$centre + 0.5}]] {
  if {$clock_track eq "" || abs($track - $centre * $dbu) < abs($clock_track - $centre * $dbu)} {
    set clock_track $track
  }
}
place_edge_pin clk west $layer $clock_track

place_edge_pins [ports_matching {rst_n bc_valid bc_mask bc_op scan_en test_mode scan_in}] west $layer \
  [expr {$centre + $clock_gap}] [expr {$row_a_bottom - $margin}]
place_edge_pins [ports_matching {scan_out flag_ready flag_valid flag_data}] west $layer \
  [expr {$row_b_top + $margin}] [expr {$centre - $clock_gap}]

# EAST EDGE
# DMA channel 0 lies beside row A's strip and channel 1 beside row B's, and the ring with its clock and its scan
# chain in the centre band, where the DMA and ring logic sit.
set layer [dict get $pin_layers east]
set band_top [expr {$centre + 4.0}]
set band_bottom [expr {$centre - 4.0}]
place_edge_pins [ports_matching {scan_ring_in ring_rst_n ring_shift ring_capture ring_update ring_si ring_so clk_ring \
  scan_ring_out}] east $layer \
  $band_bottom $band_top
place_edge_pins [ports_matching {dma0_req_valid dma0_req_ready dma0_req_write dma0_req_addr dma0_req_wdata \
  dma0_rsp_valid dma0_rsp_ready dma0_rsp_rdata}] east $layer [expr {$band_top + $clock_gap}] [expr {$row_a_bottom - $margin}]
place_edge_pins [ports_matching {dma1_rsp_rdata dma1_rsp_ready dma1_rsp_valid dma1_req_wdata dma1_req_addr \
  dma1_req_write dma1_req_ready dma1_req_valid}] east $layer [expr {$row_b_top + $margin}] [expr {$band_bottom - $clock_gap}]

# Every port has its pin.
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} { error "port [$bterm getName] has no pin" }
}

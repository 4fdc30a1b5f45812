source flow/scripts/common.tcl
load_stage 3_pdn SS
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# PORT BUFFERS
# Synthesis buffers go, so that timing-driven placement sizes the real drivers. Every port that switches gets a
# buffer of its own next to its pin.
remove_buffers
buffer_ports

# TIES
# Ties are placed after the power grid, so that none is left at an edge without rails.
set primary [lindex $vt_list 0]
foreach {cell port} [list TIELOx1_ASAP7_75t_$primary L TIEHIx1_ASAP7_75t_$primary H] {
  set lib_cell [lindex [get_lib_cells */$cell] 0]
  repair_tie_fanout -separation 1.0 [get_name [get_property $lib_cell library]]/$cell/$port
}
global_connect

# GLOBAL PLACEMENT
# Timing- and routability-driven, unless the level's gpl_modes names fewer.
if {![info exists gpl_modes]} { set gpl_modes {-timing_driven -routability_driven} }
# A level that sets hold_port_buffers keeps each port buffer beside its pin through global placement. At the top the
# placer drew link_in_data[285]'s buffer 290 um from its pin and from the tile pin that the pin faces 12 um away,
# and placement then missed setup by 364 ps on that path. Detailed placement legalizes the held buffers.
set held {}
if {[info exists hold_port_buffers] && $hold_port_buffers} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} continue
      set master [$inst getMaster]
      set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
      set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  utl::info FLW 77 "[llength $held] port buffers held beside their pins through global placement"
}
global_placement {*}$gpl_modes -density $place_density
foreach inst $held { $inst setPlacementStatus PLACED }
global_connect
estimate_parasitics -placement

report_stage 4_gpl
write_stage 4_gpl

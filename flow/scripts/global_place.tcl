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
global_placement {*}$gpl_modes -density $place_density
global_connect
estimate_parasitics -placement

report_stage 4_gpl
write_stage 4_gpl

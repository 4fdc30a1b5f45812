source flow/scripts/common.tcl
set ::clock_tree_built 1
set repair [expr {![info exists ::env(POST_ROUTE_REPAIR)] || $::env(POST_ROUTE_REPAIR)}]
load_stage 9_route {SS FF} "" [expr {$repair ? "$build/9_route" : ""}]
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]

# POST-ROUTE REPAIR
# Slew, setup and hold are repaired with the extracted wires. Every net whose pins changed, or whose cells were
# resized or moved, loses its wires and is routed again. POST_ROUTE_REPAIR=0 leaves the routed layout as it is.
if {$repair} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set connections {}
  foreach net [$block getNets] {
    dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  }
  set cells_before [llength [get_cells *]]

  global_route -start_incremental
  detailed_placement

  # Routing moved the clock gates' branches by up to 25 ps against the tree stage's estimate, so they are
  # balanced again on the extracted wires before the repair. The new buffers' short nets carry no parasitics.
  source flow/pea_top/balance.tcl
  set gates [get_cells -filter "ref_name =~ ICG*" *]
  unset_dont_touch $gates
  balance_branches {}
  set_dont_touch $gates
  foreach inst [$block getInsts] {
    if {[string match clkbuf_balance* [$inst getName]]} { $inst setPlacementStatus FIRM }
  }

  repair_design -verbose
  repair_timing -setup -verbose
  set cells_setup [llength [get_cells *]]
  set hold_margin $route_hold_margin
  repair_hold
  set hold_buffers [expr {[llength [get_cells *]] - $cells_setup}]
  repair_timing -setup -verbose
  detailed_placement
  global_connect

  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set dirty [expr {![dict exists $connections $name] ||
      [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getId }]]}]
    foreach iterm [$net getITerms] {
      if {$dirty} break
      set inst [$iterm getInst]
      set state [list [$inst getLocation] [[$inst getMaster] getName]]
      if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $state} { set dirty 1 }
    }
    if {$dirty && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
  utl::info FLW 50 "repair added [expr {[llength [get_cells *]] - $cells_before}] cells ($hold_buffers hold buffers), $changed nets routed again"
  global_route -end_incremental

  set drc_report $build/reports/final_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
    close $handle
  }
  set handle [open $build/reports/final.txt w]
  puts $handle "repair added [expr {[llength [get_cells *]] - $cells_before}] cells, $hold_buffers hold buffers, $changed nets routed again"
  puts $handle "router violations $violations"
  close $handle
  if {$violations} {
    write_db $build/final_failed.odb
    error "routing after the repair left $violations violations, see $drc_report and final_failed.odb"
  }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# LAYOUT AND NETLIST
write_stage final
write_def $build/final.def
write_netlist $build/final.v

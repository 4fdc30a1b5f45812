source flow/scripts/common.tcl
set ::clock_tree_built 1
set repair [expr {![info exists ::env(POST_ROUTE_REPAIR)] || $::env(POST_ROUTE_REPAIR)}]
load_stage 9_route {SS FF} "" [expr {$repair ? "$build/9_route" : ""}]
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# POST-ROUTE REPAIR
# Slew, setup and hold are repaired with the extracted wires. Every net whose pins changed, or whose cells were
# resized or moved, loses its wires and is routed again. POST_ROUTE_REPAIR=0 leaves the routed layout as it is.
if {$repair} {
  set snapshot [layout_snapshot]
  set cells_before [llength [get_cells *]]

  global_route -start_incremental
  detailed_placement

  # Routing moved the clock gates' branches by up to 25 ps against the tree stage's estimate, so they are
  # balanced again on the extracted wires before the repair. The new buffers' short nets carry no parasitics.
  source flow/pea_top/balance.tcl
  # A delay buffer goes ahead of a leaf's buffer or a gate, which the tree stage held, so both are freed for it.
  set tree [get_cells -filter "ref_name =~ ICG*" *]
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf|delaybuf)} [$inst getName]]} { lappend tree [get_cells [$inst getName]] }
  }
  unset_dont_touch $tree
  balance_branches {} 0
  set_dont_touch $tree
  foreach inst [$block getInsts] {
    if {[string match clkbuf_balance* [$inst getName]]} { $inst setPlacementStatus FIRM }
  }

  repair_electrical_gates_free 10_repair
  repair_timing -setup -setup_margin $route_setup_margin -verbose
  set cells_setup [llength [get_cells *]]
  set hold_margin $route_hold_margin
  repair_hold
  set hold_buffers [expr {[llength [get_cells *]] - $cells_setup}]
  repair_timing -setup -setup_margin $route_setup_margin -verbose
  # Hold buffers can land on long nets, so the slew repair runs again after them.
  repair_electrical_gates_free 10_repair
  detailed_placement
  global_connect

  set drc_report $build/reports/10_repair_drc.rpt
  set violations [reroute_changed $snapshot $drc_report]
  set handle [open $build/reports/10_repair.txt w]
  puts $handle "repair added [expr {[llength [get_cells *]] - $cells_before}] cells, $hold_buffers hold buffers"
  puts $handle "router violations $violations"
  close $handle
  if {$violations} {
    write_db $build/10_repair_failed.odb
    error "routing after the repair left $violations violations, see $drc_report and 10_repair_failed.odb"
  }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage 10_repair

source flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage 10_repair {SS FF} "" $build/10_repair
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# TIMING ECO ON THE ROUTED LAYOUT (slacks in ps, the unit of the kit's Liberty)
# The post-route repair times its hold buffers on estimated wires. Where such a buffer now leaves less than
# eco_setup_margin of setup at SS on the extracted wires (a port path whose window between the corners is narrow),
# it is swapped for the slowest of eco_buffers that leaves the margin, or else the fastest, and kept only if every
# path through it still holds by eco_hold_margin at FF. The changed nets are routed again and the layout filled.
proc setup_slack {endpoint} {
  set path [find_timing_paths -to $endpoint -path_delay max -corner SS]
  return [expr {[llength $path] ? [get_property $path slack] : 1e9}]
}

proc hold_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst] -filter "direction == output"] {
    set path [find_timing_paths -through $pin -path_delay min -corner FF]
    if {[llength $path]} { set worst [expr {min($worst, [get_property $path slack])}] }
  }
  return $worst
}

proc endpoint_object {path} {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  set port [get_ports -quiet $name]
  return [expr {[llength $port] ? $port : $pin}]
}

set snapshot [layout_snapshot]
global_route -start_incremental
set swapped {}
set misses [find_timing_paths -path_delay max -corner SS -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_setup_margin]
utl::info FLW 60 "[llength $misses] endpoints have less than $eco_setup_margin ps of setup at SS"
# Path ends die with the next timing update, so the endpoints are taken first.
set endpoints [lmap miss $misses { endpoint_object $miss }]
foreach endpoint $endpoints {
  set endpoint_name [get_full_name $endpoint]
  set path [find_timing_paths -to $endpoint -path_delay max -corner SS]
  set holds {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    if {[string match HB* [get_property [get_lib_cells -of_objects $inst] name]]} {
      lappend holds [get_full_name $inst]
    }
  }
  # The buffer nearest the endpoint first: it drives the longest wire.
  foreach inst [lreverse [lsort -unique $holds]] {
    set slack [setup_slack $endpoint]
    if {$slack >= $eco_setup_margin} break
    set original [get_property [get_lib_cells -of_objects [get_cells $inst]] name]
    set best $original
    set best_slack $slack
    foreach cell $eco_buffers {
      replace_cell [get_cells $inst] [lindex [get_lib_cells */$cell] 0]
      set trial [setup_slack $endpoint]
      set hold [hold_through $inst]
      if {$hold >= $eco_hold_margin && $trial > $best_slack} {
        set best $cell
        set best_slack $trial
        if {$trial >= $eco_setup_margin} break
      }
    }
    replace_cell [get_cells $inst] [lindex [get_lib_cells */$best] 0]
    if {$best ne $original} {
      lappend swapped [list $endpoint_name $inst $original $best [format %.1f $slack] [format %.1f $best_slack] \
        [format %.1f [hold_through $inst]]]
    }
  }
}

# SLEW
# A level that sets eco_slew_margin has its slew and capacitance repaired once more on the extracted wires. The
# post-route repair times them against the incremental global route, which can show a detoured net short.
set slew_buffers 0
if {[info exists eco_slew_margin]} {
  set cells [llength [get_cells *]]
  # The clock gates stay held for the tree's balance, which bars a buffer ahead of their enables; the repair
  # sizes no clock net, so they are freed for it.
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} { unset_dont_touch $gates }
  repair_design -slew_margin $eco_slew_margin -verbose
  if {[llength $gates]} { set_dont_touch $gates }
  set slew_buffers [expr {[llength [get_cells *]] - $cells}]
  utl::info FLW 62 "slew repair added $slew_buffers cells"
}

set path $build/reports/eco.txt
set handle [open $path w]
puts $handle "endpoint cell from to setup_before_ps setup_after_ps hold_through_ps"
foreach row $swapped { puts $handle [join $row " "] }
close $handle
utl::info FLW 61 "[llength $swapped] hold buffers swapped, listed in $path"

if {[llength $swapped] || $slew_buffers} {
  remove_fillers
  detailed_placement
  global_connect
  set drc_report $build/reports/final_drc.rpt
  set violations [reroute_changed $snapshot $drc_report]
  if {$violations} {
    write_db $build/final_failed.odb
    error "routing after the ECO left $violations violations, see $drc_report and final_failed.odb"
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
} else {
  global_route -end_incremental
}

# LAYOUT AND NETLIST
write_stage final
write_def $build/final.def
write_netlist $build/final.v

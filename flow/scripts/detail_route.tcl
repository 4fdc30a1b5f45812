source flow/scripts/common.tcl
set ::clock_tree_built 1
load_stage 8_grt SS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
set drc_report $build/reports/9_route_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1

# CHECKS
tee -file $build/reports/9_route.txt {check_antennas}
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [read $handle]]]
  close $handle
}
tee -file $build/reports/9_route.txt -append -quiet {report_design_area}
set handle [open $build/reports/9_route.txt a]
puts $handle "router violations $violations"
close $handle
if {$violations} {
  write_db $build/9_route_failed.odb
  error "detailed routing left $violations violations, see $drc_report and 9_route_failed.odb"
}

write_stage 9_route

source flow/scripts/common.tcl
load_stage 6_scan {SS FF}
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M6, so M5 is the closer estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK TREE
# The tree is built without the default non-default rule (double spacing). With it, global routing detoured the
# register file's gated branches through the congested middle of the tile, and their latency rose 50 ps above
# the estimate at SS.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets -apply_ndr none
estimate_parasitics -placement

# TIMING WITH THE TREE
# The port budgets count from the mean arrival at the registers, which only exists once the tree is built.
set ::clock_tree_built 1
read_constraints flow/sdc/$level.func.sdc
estimate_parasitics -placement
set cells_before [llength [get_cells *]]

# REPAIR
repair_timing -setup -setup_margin $setup_margin -verbose
set cells_setup [llength [get_cells *]]
repair_hold
set hold_buffers [expr {[llength [get_cells *]] - $cells_setup}]
repair_timing -setup -setup_margin $setup_margin -verbose
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE REPORT
source flow/scripts/clock_report.tcl
set path $build/reports/cts.txt
set handle [open $path w]
puts $handle "cells before repair $cells_before, after setup repair $cells_setup, hold buffers $hold_buffers"
close $handle
report_clock_tree $path

report_stage 7_cts
write_stage 7_cts

source flow/scripts/common.tcl
set ::clock_tree_built 1
set stage $::env(STAGE)
set corners {SS TT FF}
read_libs $corners
read_db $build/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# The kit has one set of extraction rules, so every corner's SPEF carries the same RC. This session writes no
# database, because extraction drops the router's patches from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $build/${stage}_$corner.spef
}

# TIMING WITH EXTRACTED WIRES
read_parasitics $corners $build/$stage
read_constraints flow/sdc/$level.func.sdc
read_parasitics $corners $build/$stage

# REPORTS
source flow/scripts/clock_report.tcl
set path $build/reports/${stage}_clock.txt
close [open $path w]
report_clock_tree $path
report_stage ${stage}_timing

set level $::env(LEVEL)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set out $::env(OUT_DIR)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/scripts/kit.tcl
source flow/$level/config.tcl
source $platform_dir/liberty_suppressions.tcl
file mkdir $out

# DESIGN AT TT
foreach lef [concat [kit_lefs $vt_list] $macro_lefs] {
  read_lef $lef
}
foreach lib [concat [kit_liberty TT $vt_list] [dict get $macro_libs TT]] {
  read_liberty $lib
}
read_verilog $netlist
link_design $level

# The SPEF is read before the constraints, whose port budgets count from the mean clock arrival, and again
# after them, because a load set after a SPEF is timed wrongly until it is read again.
set ::clock_tree_built 1
read_spef $spef
source flow/sdc/$level.func.sdc
read_spef $spef

# POWER OF EACH ACTIVITY
# ACTIVITY lists a run name, the VCD scope of one instance of this level, and its VCD file, for every report.
# Each gives a line of power_LEVEL.tsv: run, scope, then internal, switching, leakage and total power in W of the
# design and of its macros.
set table [open $out/power_$level.tsv w]
foreach {run scope vcd} $::env(ACTIVITY) {
  if {![file exists $vcd]} { error "missing activity $vcd" }
  read_vcd -scope $scope $vcd
  report_activity_annotation > $out/${run}_$scope.annotation.txt
  report_power > $out/${run}_$scope.txt
  set powers [sta::design_power [sta::cmd_scene]]
  puts $table [join [concat $run $scope [lrange $powers 0 3] [lrange $powers 16 19]] "\t"]
  flush $table
  puts [format "%s %s: %.3f mW" $run $scope [expr {1e3 * [lindex $powers 3]}]]
}
close $table

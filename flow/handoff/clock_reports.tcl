# CLOCK INSERTION REPORTS OF A VIEW'S SESSION (sourced by flow/handoff/view.tcl after the view is written)
# Writes LEVEL_CORNER_clocks.txt and LEVEL_CORNER_references.txt into $out. Leaves the derates unset.

# CLOCK INSERTION
# Arrival of each clock at the registers of this level, from an ideal edge at its port, midway between early and
# late. The tiles and memories are left out, as in the port budgets' reference, whose early and late arrivals are
# given too, and its arrival without the derates: the budgets count from it.
set rows {}
foreach clock [lsort [lmap object [all_clocks] { get_property $object full_name }]] {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} { fail "clock $clock reaches no register" }
  set mean [expr {1e12 * [lindex $means 1]}]
  set values [lsort -real [lmap {pin corners} $pins { expr {1e12 * [lindex $corners 1]} }]]
  set low [lindex $values 0]
  set high [lindex $values end]
  set reference [lindex [at_mean_arrival $clock] end]
  set vertex [lindex [$reference vertices] 0]
  set early [expr {1e12 * [lindex [dict values [::clock_arrival::edges $vertex rise min]] 0]}]
  set late [expr {1e12 * [lindex [dict values [::clock_arrival::edges $vertex rise max]] 0]}]
  lappend rows [list $clock $corner $low $mean $high [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}] \
    [llength $values] $early $late $reference]
}

# REFERENCE CANDIDATES
# The reference_count registers nearest the mean are listed with the same four arrivals, so that the hand-off check
# can count the view's budgets from the flat top's own reference, should its session choose another register.
set reference_count 20
set candidates {}
foreach clock [lsort [lmap object [all_clocks] { get_property $object full_name }]] {
  lassign [::clock_arrival::measure $clock] name pins means
  set mean [lindex $means 1]
  set ranked {}
  dict for {pin corners} $pins { lappend ranked [list [expr {abs([lindex $corners 1] - $mean)}] $pin] }
  foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$reference_count - 1}]] {
    set pin [lindex $item 1]
    set vertex [lindex [$pin vertices] 0]
    lappend candidates [list $clock [expr {1e12 * [lindex [dict values [::clock_arrival::edges $vertex rise min]] 0]}] \
      [expr {1e12 * [lindex [dict values [::clock_arrival::edges $vertex rise max]] 0]}] $pin]
  }
}

unset_timing_derate
set report [open $out/${level}_${corner}_references.txt w]
puts $report [format "%-9s %9s %8s %8s %8s  %s" clock ref_early ref_late nom_early nom_late register]
foreach row $candidates {
  lassign $row clock early late pin
  puts $report [format "%-9s %9.1f %8.1f %8.1f %8.1f  %s" $clock $early $late [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
close $report

set report [open $out/${level}_${corner}_clocks.txt w]
puts $report [format "%-9s %-6s %8s %8s %8s %8s %9s %9s %9s %8s %8s %8s  %s" clock corner min_ps mean_ps max_ps \
  skew_ps port_skew registers ref_early ref_late nom_early nom_late reference]
foreach row $rows {
  set reference [lindex $row end]
  puts $report [format "%-9s %-6s %8.1f %8.1f %8.1f %8.1f %9.1f %9d %9.1f %8.1f %8.1f %8.1f  %s" {*}[lrange $row 0 end-1] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] [get_full_name $reference]]
}
close $report

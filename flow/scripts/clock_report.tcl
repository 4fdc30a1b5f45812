# Clock arrival at every register clock pin, from the mean-arrival measure that the SDC already sources. Every
# register counts as a port register here, because scan_en reaches them all in the functional mode.
proc report_clock_tree {path {period_share 0.05}} {
  set handle [open $path a]
  lassign [::clock_arrival::measure clk] name pins means
  set period [expr {[get_property [get_clocks clk] period]}]
  set bar [expr {$period_share * $period}]
  puts $handle [format "clock %s, %d register clock pins, port skew bar %.1f ps (%.0f%% of the period)" \
    $name [dict size $pins] $bar [expr {100 * $period_share}]]
  puts $handle [format "%-6s %9s %9s %9s %9s %14s  %s" corner min_ps mean_ps max_ps skew_ps port_skew_ps "registers over"]
  dict for {corner mean} $means {
    set values {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} { lappend values [list [expr {1e12 * [dict get $corners $corner]}] $pin] }
    }
    set values [lsort -real -index 0 $values]
    set low [lindex $values 0 0]
    set high [lindex $values end 0]
    set mean_ps [expr {1e12 * $mean}]
    set over [llength [lmap item $values { expr {abs([lindex $item 0] - $mean_ps) > $bar ? 1 : [continue]} }]]
    puts $handle [format "%-6s %9.1f %9.1f %9.1f %9.1f %14.1f  %d" $corner $low $mean_ps $high [expr {$high - $low}] \
      [expr {max($high - $mean_ps, $mean_ps - $low)}] $over]
    puts $handle "         earliest [sta::get_full_name [lindex $values 0 1]], latest [sta::get_full_name [lindex $values end 1]]"
  }

  # Reference of the port budgets
  set reference [lindex [at_mean_arrival clk] end]
  if {[dict exists $pins $reference]} {
    set offsets {}
    dict for {corner mean} $means {
      lappend offsets [format "%s %+.1f ps" $corner [expr {1e12 * ([dict get $pins $reference $corner] - $mean)}]]
    }
    puts $handle "port budget reference [sta::get_full_name $reference], off the mean by [join $offsets {, }]"
  }

  # Slew at the register clock pins, worst corner
  set worst {0 ""}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
  }
  puts $handle [format "worst clock pin slew %.1f ps at %s" {*}$worst]

  # Tree cells
  set buffers {}
  foreach inst [get_cells *] {
    if {[string match clkbuf* [get_name $inst]] || [string match clkload* [get_name $inst]]} {
      dict incr buffers [get_property [get_property $inst liberty_cell] name]
    }
  }
  puts $handle "tree cells: $buffers"
  close $handle
  tee -file $path -append {report_clock_skew -setup -digits 1}
  tee -file $path -append {report_clock_skew -hold -digits 1}
}

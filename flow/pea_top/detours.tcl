# DETOURED NETS
# repair_design buffers a net by its Steiner estimate, so a net that global routing detours far past it keeps its
# slew: at the top's global route, _16387_ (an AO21x1) drove a wire to one buffer with 421.7 ps of slew, 188 ps,
# and dma1_rsp_rdata[21] missed setup by 112.9 ps after repair. Each data pin over the slew limit less margin %
# on the present parasitics gets a buffer halfway between its driver and its loads over the limit; the caller
# routes the new nets. The limit is Liberty's default_max_transition (limit), which a tighter limit on the design
# brings down for the search. Returns the count of nets buffered.
proc buffer_detours {limit margin buffer_cell prefix report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_max_transition [expr {$limit * (1 - $margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set handle [open $report w]
  puts $handle $text
  close $handle
  set over {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] ne "SIGNAL"} continue
    dict lappend over [$net getName] $pin
  }
  set count 0
  dict for {net pins} $over {
    set source [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {![llength $source]} continue
    lassign [lrange [[sta::sta_to_db_pin $source] getAvgXY] 1 2] sx sy
    set xs {}
    set ys {}
    foreach pin $pins {
      lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {($sx + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0 / $dbu}]
    set y [expr {($sy + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0 / $dbu}]
    insert_buffer -buffer_cell [lindex [get_lib_cells */$buffer_cell] 0] -load_pins $pins -location [list $x $y] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
    utl::info FLW 84 [format "%s: buffer at (%.1f, %.1f) for %d loads over the limit less the margin" $net $x $y \
      [llength $pins]]
    incr count
  }
  utl::info FLW 85 "$count detoured nets buffered halfway"
  return $count
}

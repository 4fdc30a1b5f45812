# TIMING VIEW OF ONE LEVEL AT ONE CORNER (sta)
# The level is read as sign-off reads it: its gate netlist with its extracted SPEF, and at the top the tiles'
# netlists with theirs, so that the top's view inherits no tile view. Two sessions a corner:
#   MEASURE=1 writes LEVEL_CORNER_inputs.sdc, the transition that the SDC's driver gives at each data input with
#             the port's load and the routed net behind it;
#   MEASURE=0 writes the view from an ideal source with those transitions, without drivers or port loads, so that
#             its arcs start and end at the pins; then the latest and earliest arrival of each output (for the
#             view's minimum side, flow/handoff/min_view.py) and the clock insertion reports.
# One corner a session: with several loaded, the fast view gets the slow clock-to-output.
source flow/scripts/kit.tcl
source flow/pea_tile/config.tcl
set flavors $vt_list
set tile_macro_libs $macro_libs
if {$::env(LEVEL) eq "pea_top"} {
  source flow/pea_top/config.tcl
  set flavors [lsort -unique [concat $flavors $vt_list]]
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set measure $::env(MEASURE)
set out $::env(HANDOFF_DIR)
set build $::env(BUILD_DIR)
set tile_build $::env(TILE_BUILD_DIR)
file mkdir $out

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Every warning while a step runs stops the session, so an unlinked cell, an unread SPEF line or a constraint that
# matches nothing can't pass unseen.
proc checked {label script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} { fail "$label: $message" }
  if {[regexp -line {^.*Warning.*$} $text line]} { fail "$label: $line" }
}

# LIBRARIES
suppress_msg 1212
set libs [kit_liberty $corner $flavors]
if {$level eq "pea_top"} { set libs [concat $libs $sram_libs] }
foreach lib $libs {
  if {![file readable $lib]} { fail "$lib is missing" }
  read_liberty $lib
}

# DESIGN
set inputs [list $build/final.v $build/final_$corner.spef]
if {$level eq "pea_top"} { lappend inputs $tile_build/final.v $tile_build/final_$corner.spef }
foreach path $inputs {
  if {![file readable $path]} { fail "$path is missing" }
}
checked "netlists" {
  if {$level eq "pea_top"} { read_verilog $tile_build/final.v }
  read_verilog $build/final.v
  link_design $level
}
set tiles [lsort [lmap cell [get_cells -quiet -filter "ref_name == pea_tile" *] { get_full_name $cell }]]
if {$level eq "pea_top" && [llength $tiles] != 8} { fail "the top holds [llength $tiles] tiles, not 8" }
checked "parasitics" {
  read_spef $build/final_$corner.spef
  foreach tile $tiles {
    read_spef -path $tile $tile_build/final_$corner.spef
  }
}

# CONSTRAINTS
# The flow's functional SDC, as the flow's own views are read: scan_en and test_mode free. Where views are
# written, the SDC leaves the clock ports' and the data inputs' drivers out (writing_timing_model, handoff_views).
# sta's write_timing_model counts the ports' set_load into the pins' capacitance and the outputs' arcs, so the
# writing session leaves the loads out as well. The port budgets count from the register of this level nearest the
# mean clock arrival, which leaves the tiles' and the memories' registers out, as the level's own flow does.
set ::flow_scan_free 1
set ::clock_tree_built 1
set ::writing_timing_model [expr {!$measure}]
set ::handoff_views 1
if {!$measure} {
  rename ::set_load ::set_load_plain
  proc ::set_load {args} {}
}
rename ::sta::all_registers ::sta::all_registers_plain
proc ::sta::all_registers {args} {
  set found [::sta::all_registers_plain {*}$args]
  if {"-clock_pins" ni $args} { return $found }
  set kept {}
  foreach pin $found {
    if {[string match u_tile_*/* [get_full_name $pin]]} continue
    if {[string match fakeram* [[[$pin instance] cell] name]]} continue
    lappend kept $pin
  }
  return $kept
}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} { error "STA-$id $message" }
checked "constraints" { uplevel #0 [list source flow/sdc/$level.func.sdc] }
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn

# INPUT TRANSITIONS
if {$measure} {
  set channel [open $out/${level}_${corner}_inputs.sdc w]
  puts $channel "# Written by flow/handoff/view.tcl: the transition (ps) that the SDC's driver gives at each data input"
  foreach port [lsort -dictionary [lmap object [all_inputs -no_clocks] { get_full_name $object }]] {
    set pin [sta::get_port_pin [get_ports $port]]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew] || $slew <= 0} { fail "no transition at $port ($edge: $slew)" }
      puts $channel [format "set_input_transition -%s %.2f \[get_ports {%s}\]" $edge $slew $port]
    }
  }
  close $channel
  puts "input transitions $level $corner: [llength [all_inputs -no_clocks]] inputs"
  exit 0
}
checked "input transitions" { source $out/${level}_${corner}_inputs.sdc }

# TIMING VIEW
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

# CLOCK INSERTION AND BUDGET REFERENCE
source flow/handoff/clock_reports.tcl

# OUTPUT ARRIVALS
# The latest and the earliest arrival of each output, by launching clock, clock edge and output edge, from the
# same ideal edge without derates. write_timing_model keeps the latest in each arc; the view's minimum side takes
# the earliest.
unset_timing_derate
sta::worst_slack_cmd max
set channel [open $out/${level}_${corner}_arrivals.txt w]
puts $channel "# Written by flow/handoff/view.tcl: port clock clock_edge edge latest_ps earliest_ps"
set count 0
foreach port [lsort -dictionary [lmap object [all_outputs] { get_full_name $object }]] {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set found {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ ([v^])(min|max) (\S+) ([v^]) clk_src } $tag -> mark path_side clock clock_mark]} {
          $paths finish
          fail "$port: a path of tag '$tag' is not launched by a clock"
        }
        set key [list $clock [expr {$clock_mark eq "^" ? "rise" : "fall"}] $edge]
        set time [expr {1e12 * [$path arrival]}]
        set index [expr {$side eq "max" ? 0 : 1}]
        if {![dict exists $found $key]} { dict set found $key {{} {}} }
        set pair [dict get $found $key]
        set old [lindex $pair $index]
        lset pair $index [expr {$old eq "" ? $time : ($side eq "max" ? max($old, $time) : min($old, $time))}]
        dict set found $key $pair
      }
      $paths finish
    }
  }
  if {![dict size $found]} { fail "$port: no clocked path arrives" }
  dict for {key pair} $found {
    lassign $pair latest earliest
    if {$latest eq "" || $earliest eq ""} { fail "$port $key: latest '$latest', earliest '$earliest'" }
    puts $channel [format "%s %s %s %s %.3f %.3f" $port {*}$key $latest $earliest]
    incr count
  }
}
close $channel
puts "view $level $corner: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs, $count output arrivals"

# BRANCH BALANCE
# The tree builder balances the clock gates' branches against the ungated registers only coarsely, and a few
# ungated leaves stand far from their registers. Every register counts for the port budgets, because scan_en
# reaches them all in the functional mode, so the registers must lie within balance_bar ps of their mean at
# every corner. The branch of a gate is its registers; the ungated registers form one branch for each leaf net.
# At each corner a branch whose mean lies more than balance_tolerance ps before the registers' mean less
# balance_bar and balance_margin gets one more delay buffer ahead of its gate, or between its leaf and its
# registers, in each pass. (Aimed at the latest register instead, as before clock gating, the branches chased
# the two latest leaves: 225 buffers moved the mean 130 ps later, away from the SRAM clocks' taps.)
# LEAF SPLIT
# The tree's leaf buffers stand on its own grid, and the top's registers stand thinly in long bands, so some
# leaves ran 50 to 90 um of wire to their registers. A leaf whose register clock pins see more than
# clock_slew_limit ps of slew at SS gets a buffer at the centre of those registers.
proc split_leaves {} {
  global clock_slew_limit clock_split_buffer
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[get_property $pin slew_max] > $clock_slew_limit} { dict set leaves [get_full_name [get_nets -of_objects $pin]] 1 }
  }
  set count 0
  foreach name [dict keys $leaves] {
    set sinks [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    set registers {}
    set xs {}
    set ys {}
    foreach pin $sinks {
      if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      lappend registers $pin
      set iterm [sta::sta_to_db_pin $pin]
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend xs $x
      lappend ys $y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys] / $dbu}]
    insert_buffer -buffer_cell $clock_split_buffer -load_pins $registers -location [list $x $y] \
      -buffer_name clkbuf_split_$count -net_name clknet_split_$count
    incr count
  }
  detailed_placement
  utl::info FLW 71 "$count clock leaves split"
}

proc branch_of {pin} {
  set net [get_nets -of_objects $pin]
  while {1} {
    set source [get_pins -of_objects $net -filter "direction == output"]
    if {$source eq ""} { return "" }
    set inst [get_cells -of_objects $source]
    if {[string match ICG* [get_property $inst ref_name]]} { return [get_full_name $inst] }
    set net [get_nets -of_objects [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]]
  }
}

proc tile_latency {corner} {
  global tile_views
  set handle [open $tile_views/pea_tile_$corner.lib]
  set text [read $handle]
  close $handle
  if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path on clk in the $corner view"
  }
  return $value
}

# The balance buffers in a row ahead of a pin, the nearest first.
proc balance_chain {pin} {
  set chain {}
  set pin [get_pins $pin]
  while {1} {
    set source [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$source eq ""} break
    set inst [get_cells -of_objects $source]
    if {![string match clkbuf_balance* [get_full_name $inst]]} break
    lappend chain [get_full_name $inst]
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
  return $chain
}

# Takes a buffer out through the resizer, which keeps the timing and parasitics state in step, and tells whether
# it went (the resizer keeps some, RSZ-0097). The tree's cells
# and nets are held from repair, so the hold is lifted first. remove_buffers with no name would strip every
# buffer, so the name must match exactly one cell.
proc unbuffer {name} {
  set cells [get_cells -quiet $name]
  if {[llength $cells] != 1} { error "unbuffer: $name names [llength $cells] cells" }
  unset_dont_touch $cells
  foreach net [get_nets -of_objects [get_pins -of_objects $cells]] {
    if {[get_full_name $net] ni {VDD VSS}} { unset_dont_touch $net }
  }
  remove_buffers $cells
  return [expr {[llength [get_cells -quiet $name]] == 0}]
}

proc balance_branches {estimate {remove 1}} {
  global balance_bar balance_margin balance_tolerance balance_buffer balance_passes sram_cells
  set tiles [get_pins -of_objects [get_cells -filter "ref_name == pea_tile" *] -filter "name == clk"]
  set added 0
  set removed 0
  for {set pass 0} {$pass < $balance_passes} {incr pass} {
    # A gate's branch is delayed ahead of the gate. Ungated registers, which the gates' branches leave early,
    # are grouped by the leaf net that clocks them and delayed between the leaf and those registers.
    set branches {}
    foreach pin [all_registers -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in [concat $sram_cells pea_tile]} continue
      set gate [branch_of $pin]
      if {$gate ne ""} {
        dict set branches [get_full_name $pin] [list gate $gate]
      } else {
        dict set branches [get_full_name $pin] [list leaf [get_full_name [get_nets -of_objects $pin]]]
      }
    }
    lassign [::clock_arrival::measure clk] name pins means
    set early {}
    set late {}
    set members {}
    foreach corner [dict keys $means] {
      set times {}
      dict for {pin corners} $pins {
        set time [dict get $corners $corner]
        set name [sta::get_full_name $pin]
        if {[dict exists $branches $name]} {
          dict lappend times [dict get $branches $name] $time
          dict lappend members [dict get $branches $name] $name
        }
      }
      set target [expr {1e12 * [dict get $means $corner] - $balance_bar + $balance_margin}]
      dict for {branch values} $times {
        set offset [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values] - $target}]
        # A branch later than the mean plus balance_bar less balance_margin loses one of the balance buffers
        # ahead of it, where an earlier pass or stage put them, unless remove is 0. (On a routed database the
        # incremental global router stops with GRT-0703 once a removal gives a net pins off its wires.)
        if {$remove && $offset > 2 * ($balance_bar - $balance_margin) + $balance_tolerance} {
          lassign $branch kind name
          set pin [expr {$kind eq "gate" ? "$name/CLK" : [lindex [dict get $members $branch] 0]}]
          set chain [balance_chain $pin]
          if {[llength $chain] && $chain ni $late} { lappend late $chain }
          continue
        }
        if {$offset >= -$balance_tolerance} continue
        lassign $branch kind name
        set loads [expr {$kind eq "gate" ? [list $name/CLK] : [lsort -unique [dict get $members $branch]]}]
        if {$loads ni $early} { lappend early $loads }
      }
      # A tile's registers stand at its clock pin plus the latency of its view.
      foreach pin $tiles {
        set vertex [lindex [$pin vertices] 0]
        set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
        set offset [expr {1e12 * $arrival + [tile_latency $corner] - $target}]
        if {$offset < -$balance_tolerance && [list [get_full_name $pin]] ni $early} { lappend early [list [get_full_name $pin]] }
      }
    }
    if {![llength $early] && ![llength $late]} break
    foreach chain $late {
      foreach name $chain {
        if {[unbuffer $name]} {
          incr removed
          break
        }
      }
    }
    foreach loads $early {
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $loads] -buffer_name clkbuf_balance_$added \
        -net_name clknet_balance_$added
      incr added
    }
    detailed_placement
    eval $estimate
  }
  utl::info FLW 70 "$added delay buffers ahead of clock gates, leaves and tiles, $removed taken out"
  return $added
}

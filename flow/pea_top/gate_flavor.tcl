# CLOCK GATES ON THE ROUTED WIRES
# The tree stage places each clock gate at its registers' centre and has it drive its trunks itself. Routed, the
# gate's first net grew longer than the estimate: u_dma1.g_queue[2]'s gate drove 36 fF with 155 ps of slew at SS,
# and its registers came 63 ps after the registers' mean, over the port skew bar, while the tree stage's estimate
# had them within 45 ps. A gate also times its enable against its own clock pin, which stands early in the tree:
# rst_n reached u_bist.u_fail_gate's enable 11 ps late at SS on the extracted wires.
# The super-low-threshold flavor of the gate cell has the same footprint and pins (only its implant layers
# differ), so it goes in without moving or routing anything again. On the routed top of the build that showed
# these misses, it took u_dma1.g_queue[1]'s latest register from 57.7 to 28.0 ps after the mean, and
# u_bist.u_fail_gate's enable slack at SS from -11.3 to +18.2 ps (with the x8 cell instead, -57.0 ps: its
# enable setup is longer).
# A gate takes the fast flavor where its latest register lies more than clock_gate_late_bar ps after the mean at
# SS, or where its enable or scan enable has less than clock_gate_enable_margin ps of setup at SS. The swap is
# kept only if it leaves the gate's earliest register within clock_gate_early_bar ps before the mean, the setup
# slack at its registers' data pins at least route_setup_margin (or no worse than before), and the gate's enable
# slack no worse; every gate is judged on the timing with the swaps before it.
# The fast flavor brings the gate's registers earlier. For u_bist.u_fail_gate, whose registers also take rst_n and
# so stand on a port path under the port skew bar, that took their data setup from +9.9 to -19.5 ps, and the swap
# was rejected; its enable stayed open at -16.6 ps at sign-off (make signoff of commit 92a2d35). A gate swapped
# for its enable is therefore also kept where balance buffers ahead of its clock pin can take its registers back
# to where they stood: its clock pin then comes later by the same shift, and its enable gains that too, so long as
# the enable's hold keeps route_hold_margin after losing the shift (compensate_gates, after the snapshot).
proc gate_branches {} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [expr {1e12 * [dict get $means SS]}]
  set branches {}
  dict for {pin corners} $pins {
    set gate [branch_of $pin]
    if {$gate eq ""} continue
    dict lappend branches $gate [expr {1e12 * [dict get $corners SS] - $mean}]
  }
  return $branches
}

proc gate_setup_ps {gate} {
  set worst 1e30
  foreach name {ENA SE} {
    set pin [get_pins -quiet $gate/$name]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# Slacks in ps, as the Liberty time unit gives them.
# Worst setup slack at SS at the data pins of the registers that a gate clocks.
proc gate_data_setup_ps {gate} {
  set inst [sta::sta_to_db_inst [get_cells $gate]]
  set cone [gate_cone [[$inst findITerm GCLK] getNet]]
  if {$cone eq ""} { return 1e30 }
  set worst 1e30
  foreach iterm [lindex $cone 2] {
    set cell [get_cells [[$iterm getInst] getName]]
    foreach pin [get_pins -of_objects $cell -filter "direction == input && name != CLK"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Worst hold slack at a gate's enable and scan enable, the worst over the loaded corners.
proc gate_hold_ps {gate} {
  set worst 1e30
  foreach name {ENA SE} {
    set pin [get_pins -quiet $gate/$name]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc swap_gate_flavors {report} {
  global clock_gate_cell clock_gate_fast_cell clock_gate_late_bar clock_gate_early_bar clock_gate_enable_margin \
    route_setup_margin route_hold_margin balance_tolerance clock_gate_enable_gain
  set handle [open $report w]
  puts $handle [format "%-44s %8s %8s %8s %9s %9s %9s  %s" gate "late" "early" "enable" "data" "hold" "" "kept"]
  set ::gate_compensations {}
  set swapped 0
  set gates [get_cells -filter "ref_name == $clock_gate_cell" *]
  set branches [gate_branches]
  foreach cell $gates {
    set gate [get_full_name $cell]
    if {![dict exists $branches $gate]} continue
    set values [dict get $branches $gate]
    set late [tcl::mathfunc::max {*}$values]
    set enable [gate_setup_ps $gate]
    if {$late <= $clock_gate_late_bar && $enable >= $clock_gate_enable_margin} continue
    set data [gate_data_setup_ps $gate]
    set hold [gate_hold_ps $gate]
    unset_dont_touch $cell
    replace_cell $cell $clock_gate_fast_cell
    set after [gate_branches]
    set late_after [tcl::mathfunc::max {*}[dict get $after $gate]]
    set early_after [tcl::mathfunc::min {*}[dict get $after $gate]]
    set enable_after [gate_setup_ps $gate]
    set data_after [gate_data_setup_ps $gate]
    set keep [expr {$early_after >= -$clock_gate_early_bar && $enable_after >= min($enable, $clock_gate_enable_margin)
      && ($data_after >= $route_setup_margin || $data_after >= $data)}]
    # A gate swapped for its enable whose registers' data setup the swap breaks is kept where balance buffers ahead
    # of its clock pin, added after the snapshot (compensate_gates), can bring its registers back by the shift: its
    # clock pin is then later by the shift, so its enable gains it too, and its enable hold loses it.
    set shift [expr {[mean_of $values] - [mean_of [dict get $after $gate]]}]
    set compensate [expr {!$keep && $enable < $clock_gate_enable_margin && $shift > $balance_tolerance / 2.0
      && $enable_after + $shift >= $enable + $clock_gate_enable_gain
      && ($data_after + $shift >= $route_setup_margin || $data_after + $shift >= $data)
      && $hold - $shift >= $route_hold_margin}]
    puts $handle [format "%-44s %+8.1f %+8.1f %8.1f %9.1f %9.1f  before" $gate $late [tcl::mathfunc::min {*}$values] \
      $enable $data $hold]
    puts $handle [format "%-44s %+8.1f %+8.1f %8.1f %9.1f %9s  after   %s" "" $late_after $early_after $enable_after \
      $data_after "" [expr {$keep ? "yes" : ($compensate ? [format "with %.1f ps of balance" $shift] : "no")}]]
    if {$keep || $compensate} {
      incr swapped
      set branches $after
      if {$compensate} { dict set ::gate_compensations $gate [list [mean_of $values] $late] }
    } else {
      replace_cell $cell $clock_gate_cell
    }
    set_dont_touch $cell
  }
  close $handle
  utl::info FLW 90 "$swapped clock gates to $clock_gate_fast_cell on the routed wires, listed in $report"
  return $swapped
}

# BALANCE BEHIND SWAPPED GATES
# After the snapshot, each gate kept with compensation gets balance buffers (balance_buffer) ahead of its clock pin,
# one at a time, until its registers' mean arrival at SS is back within balance_tolerance / 2 of where it stood
# before the swap, or clock_gate_enable_buffers are in. The new buffers' short nets carry no parasitics until the
# repair's extraction. The report gets a line for each gate.
# A buffer is about 25 ps, and a gate's registers that already stood late before the swap can overshoot: in the
# build of commit 74bf1dc one buffer took u_dma0.u_pick_gate's registers from 10.3 ps earlier than before the swap
# to +66.7 ps after the mean, and port skew at SS to 66.9 ps against the 62.5 ps bar. Where the buffers take the
# gate's latest register more than balance_bar - balance_tolerance / 2 after the mean, and more than
# balance_tolerance / 2 later than before the swap, they come out again and the gate goes back to its own flavor,
# as for a swap not kept, which leaves its enable to the timing ECO.
proc compensate_gates {report} {
  global balance_buffer balance_tolerance balance_bar clock_gate_enable_buffers clock_gate_cell
  set handle [open $report a]
  set added 0
  set reverted 0
  dict for {gate before} $::gate_compensations {
    lassign $before mean late_before
    set cell [get_cells $gate]
    unset_dont_touch $cell
    set count 0
    set back 0
    while {1} {
      set values [dict get [gate_branches] $gate]
      set now [mean_of $values]
      set late [tcl::mathfunc::max {*}$values]
      if {$count && $late > $balance_bar - $balance_tolerance / 2.0 && $late > $late_before + $balance_tolerance / 2.0} {
        # insert_buffer may number the names that it is given, so each buffer is found as the clock pin's driver.
        while {$count} {
          set net [get_nets -of_objects [get_pins $gate/CLK]]
          set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
          if {![string match clkbuf_balance_gate_* $buffer] || ![unbuffer $buffer]} {
            error "compensate_gates: the balance buffer ahead of $gate ($buffer) stays"
          }
          incr added -1
          incr count -1
        }
        replace_cell $cell $clock_gate_cell
        detailed_placement
        set back 1
        incr reverted
        break
      }
      if {$now >= $mean - $balance_tolerance / 2.0 || $count >= $clock_gate_enable_buffers} break
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins $gate/CLK] \
        -buffer_name clkbuf_balance_gate_$added -net_name clknet_balance_gate_$added
      incr added
      incr count
      detailed_placement
    }
    set_dont_touch $cell
    if {$back} {
      set values [dict get [gate_branches] $gate]
      puts $handle [format "%-44s back to %s: a balance buffer took its latest register to %+.1f ps; registers' mean %+.1f ps, enable %.1f ps, data %.1f ps" \
        $gate $clock_gate_cell $late [mean_of $values] [gate_setup_ps $gate] [gate_data_setup_ps $gate]]
    } else {
      puts $handle [format "%-44s %d balance buffers ahead of the clock pin: registers' mean %+.1f ps, %+.1f ps before the swap; enable %.1f ps, data %.1f ps, hold %.1f ps" \
        $gate $count $now $mean [gate_setup_ps $gate] [gate_data_setup_ps $gate] [gate_hold_ps $gate]]
    }
  }
  close $handle
  utl::info FLW 93 "$added balance buffers ahead of [dict size $::gate_compensations] clock gates swapped for their enables, $reverted gates back to their own flavor"
  return $added
}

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

proc swap_gate_flavors {report} {
  global clock_gate_cell clock_gate_fast_cell clock_gate_late_bar clock_gate_early_bar clock_gate_enable_margin \
    route_setup_margin
  set handle [open $report w]
  puts $handle [format "%-44s %8s %8s %8s %9s %9s  %s" gate "late" "early" "enable" "data" "" "kept"]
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
    unset_dont_touch $cell
    replace_cell $cell $clock_gate_fast_cell
    set after [gate_branches]
    set late_after [tcl::mathfunc::max {*}[dict get $after $gate]]
    set early_after [tcl::mathfunc::min {*}[dict get $after $gate]]
    set enable_after [gate_setup_ps $gate]
    set data_after [gate_data_setup_ps $gate]
    set keep [expr {$early_after >= -$clock_gate_early_bar && $enable_after >= min($enable, $clock_gate_enable_margin)
      && ($data_after >= $route_setup_margin || $data_after >= $data)}]
    puts $handle [format "%-44s %+8.1f %+8.1f %8.1f %9.1f  before" $gate $late [tcl::mathfunc::min {*}$values] $enable $data]
    puts $handle [format "%-44s %+8.1f %+8.1f %8.1f %9.1f  after   %s" "" $late_after $early_after $enable_after $data_after \
      [expr {$keep ? "yes" : "no"}]]
    if {$keep} {
      incr swapped
      set branches $after
    } else {
      replace_cell $cell $clock_gate_cell
    }
    set_dont_touch $cell
  }
  close $handle
  utl::info FLW 90 "$swapped clock gates to $clock_gate_fast_cell on the routed wires, listed in $report"
  return $swapped
}

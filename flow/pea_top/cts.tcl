source flow/scripts/common.tcl
load_stage 6_scan {SS FF}
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4 to M7, so M5 is the closer estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# SRAM CLOCKS OFF THE MACRO TREE
# The tree builder would put the SRAMs on the macro tree with the tiles, far ahead of the registers. They are
# hung on the register tree once it is built.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] in $sram_cells} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
utl::info FLW 30 "[llength $sram_clock_pins] SRAM clock pins taken off the clock net"

# CLOCK GATES
# An ICGx1 drove its branch's first buffer with 330 ps of slew at SS, so every gate is taken to clock_gate_cell.
# The gates are then held in place: legalizing the tree's buffers in the crowded bands moved one by 26 um, and
# its branch by 50 ps.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}
# Global placement pulls a gate toward its enable logic and the clock root, and left some in the channel between
# the tile rows up to 157 um from their registers. The tree builder then clocked the gate as a sink there and
# built its branch back across the die, and routing detoured those long wires: their registers came 100 ps or
# more after the mean at global route. Each gate goes to the centre of the registers it drives (the tree report
# lists the moves), so that its branch starts beside its registers and the long wire is a trunk the builder sees.
set gate_moves {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] x0 y0
  set distance [microns [expr {abs($x - $x0) + abs($y - $y0)}]]
  if {$distance > $clock_gate_move_min} {
    $inst setLocation $x $y
    lappend gate_moves [format "%s %d registers, moved %.1f um" [$inst getName] [llength $xs] $distance]
  }
}
utl::info FLW 31 "[llength $gate_moves] clock gates moved to the centre of their registers"
detailed_placement
# The moved gates' enable nets are longer now, and the gates are held dont_touch from the tree on, so the
# repair buffers those nets here.
estimate_parasitics -placement
repair_electrical 7_cts
detailed_placement
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { $inst setPlacementStatus FIRM }
}
estimate_parasitics -placement

# CLOCK TREE
# The tiles' clock pins are balanced against the registers with the insertion delay that the tile's Liberty
# view gives, by delay buffers ahead of the register tree.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_macro_cluster_size -macro_clustering_max_diameter $clock_macro_cluster_diameter \
  -repair_clock_nets -apply_ndr none
detailed_placement
source flow/pea_top/balance.tcl
if {[rebuild_gate_subtrees]} { detailed_placement }

# CLOCK PORT BUFFERS
# The tree builder puts a clock's root buffer at the centre of its sinks: clk_ring's stood 138 um from its port, and
# at global route the port's pin read 375 ps of slew and the root buffer's input 551 ps, against the 320 ps limit,
# the wire being driven by the outside driver. A root buffer further than clock_port_reach um from its port gets a
# buffer of its own beside the port, which drives that wire.
foreach port {clk clk_ring} {
  set bterm [$block findBTerm $port]
  set sinks [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $sinks] != 1} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set px [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set py [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  lassign [lrange [[lindex $sinks 0] getAvgXY] 1 2] sx sy
  set reach [microns [expr {abs($sx - $px) + abs($sy - $py)}]]
  if {$reach <= $clock_port_reach} continue
  set sink [lindex $sinks 0]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]" \
    -location [list [microns $px] [microns $py]] -buffer_name clkbuf_port_$port -net_name clknet_port_$port
  utl::info FLW 78 [format "%s: root buffer %.1f um from the port, a buffer put beside the port" $port $reach]
}
detailed_placement
set ::clock_tree_built 1
read_constraints flow/sdc/$level.func.sdc
estimate_parasitics -placement

split_leaves
estimate_parasitics -placement
if {[shorten_feeds]} {
  detailed_placement
  estimate_parasitics -placement
}
balance_branches {estimate_parasitics -placement}

# A point moved at least sram_clock_edge_keepout um inside the core's edges. On the final top of make signoff of
# commit 92a2d35, three SRAM buffers stood at a register's clock pin 1.8 um from the die's east edge, in the 5 um
# strip of rows between g_pe[4]'s memories and the edge, and the IR map at 1.25 x full load read 19.3 mV (2.76%)
# of VDD drop there against at most 7.4 mV between x = 10 and 308 um. Moving a buffer alone does not serve where
# the point falls on a memory (legalization took it back to the strip), so the taps are chosen inside.
proc inside_edges {point} {
  global block sram_clock_edge_keepout
  set core [$block getCoreArea]
  set keep [expr {round($sram_clock_edge_keepout * [$block getDbUnitsPerMicron])}]
  lassign $point x y
  return [list [expr {max([$core xMin] + $keep, min([$core xMax] - $keep, $x))}] \
    [expr {max([$core yMin] + $keep, min([$core yMax] - $keep, $y))}]]
}

# SRAM CLOCKS ON THE REGISTER TREE
# Each SRAM clock gets a buffer of its own, which stands at a pin of the ungated tree and drives the wire to the
# SRAM, so no tree net carries a long branch. The pin is the one whose arrival at SS, plus the buffer and about
# 1 ps for each um of wire, comes nearest sram_clock_offset from the registers' mean. A later SRAM clock adds to
# the hold of every SRAM input and takes from the read path, and one more than about 120 ps early breaks the
# hold of the read data (design review S6).
lassign [::clock_arrival::measure clk] name pins means
set target [expr {1e12 * [dict get $means SS] + $sram_clock_offset}]
set taps {}
foreach iterm [tree_pins $clock_net] {
  # No SRAM buffer stands in the strips of rows between the SRAMs and the die's east and west edges (see inside_edges).
  set point [lrange [$iterm getAvgXY] 1 2]
  if {$point ne [inside_edges $point]} continue
  lappend taps [list $iterm [lrange [$iterm getAvgXY] 1 2] \
    [arrival_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" SS]]
}

# The tap that brings an SRAM clock nearest the aim, by the estimate, as {miss pin point relay}. Where no tree pin
# within sram_clock_reach um comes within sram_clock_tolerance of the aim (g_pe[7]'s line memory came 91 ps after
# the mean from the nearest pins, 80 um away), a pin up to twice as far serves through a relay buffer beside the
# SRAM: the SRAM's buffer at the tap drives the long wire to the relay's input, and the relay the SRAM's clock pin.
# (A relay put halfway was moved up to 50 um by legalization where the midpoint fell on a tile, and left 118 um of
# wire to the SRAM, 242 ps of slew on the estimate.)
proc choose_tap {iterm aim} {
  global taps sram_clock_reach sram_clock_buffer_ps sram_clock_wire_ps sram_clock_tolerance
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best {}
  foreach relay {0 1} {
    foreach tap $taps {
      lassign $tap pin point arrival
      set length [microns [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]]
      if {$length > (1 + $relay) * $sram_clock_reach} continue
      set miss [expr {abs($arrival + (1 + $relay) * $sram_clock_buffer_ps + $sram_clock_wire_ps * $length - $aim)}]
      if {![llength $best] || $miss < [lindex $best 0]} { set best [list $miss $pin $point $relay] }
    }
    if {[llength $best] && [lindex $best 0] <= $sram_clock_tolerance} break
  }
  if {![llength $best]} { error "no tree pin within [expr {2 * $sram_clock_reach}] um of [[$iterm getInst] getName]" }
  return $best
}

# Puts an SRAM's buffer at its tap, with a relay buffer at the SRAM's clock pin where the tap asks for one. Both
# keep inside the core's edges by sram_clock_edge_keepout.
proc tap_buffer {buffer tap sram} {
  global block sram_buffer_master
  lassign $tap miss pin point relay
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [$pin getNet]
  $buffer setLocation {*}[inside_edges $point]
  $buffer setPlacementStatus PLACED
  set sram_net [$sram getNet]
  set name [$buffer getName]_relay
  set relay_inst [$block findInst $name]
  if {$relay && $relay_inst eq "NULL"} {
    set relay_inst [odb::dbInst_create $block $sram_buffer_master $name]
    set relay_net [odb::dbNet_create $block ${name}_net]
    $relay_net setSigType CLOCK
    [$buffer findITerm Y] disconnect
    [$buffer findITerm Y] connect $relay_net
    [$relay_inst findITerm A] connect $relay_net
    [$relay_inst findITerm Y] connect $sram_net
  } elseif {!$relay && $relay_inst ne "NULL"} {
    set relay_net [[$relay_inst findITerm A] getNet]
    odb::dbInst_destroy $relay_inst
    odb::dbNet_destroy $relay_net
    [$buffer findITerm Y] connect $sram_net
    return
  }
  if {$relay} {
    $relay_inst setLocation {*}[inside_edges [lrange [$sram getAvgXY] 1 2]]
    $relay_inst setPlacementStatus PLACED
  }
}

set sram_buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set sram_buffers {}
set aims {}
set count 0
foreach iterm $sram_clock_pins {
  set buffer [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$count]
  set sram_net [odb::dbNet_create $block sram_clock_$count]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  tap_buffer $buffer [choose_tap $iterm $target] $iterm
  lappend sram_buffers $buffer
  lappend aims $target
  incr count
}
detailed_placement
estimate_parasitics -placement

# The estimate misses by up to 100 ps where legalization moves a buffer or a tap net is slow, so each SRAM
# whose clock lands more than sram_clock_tolerance from the target is tapped again, aiming off by its miss.
# The measure brings the arrivals up to date after the edits.
for {set pass 0} {$pass < 3} {incr pass} {
  ::clock_arrival::measure clk
  set moved 0
  set next {}
  foreach iterm $sram_clock_pins buffer $sram_buffers aim $aims {
    set error [expr {[arrival_ps [[$iterm getInst] getName]/clk SS] - $target}]
    if {abs($error) > $sram_clock_tolerance} {
      set aim [expr {$aim - $error}]
      tap_buffer $buffer [choose_tap $iterm $aim] $iterm
      incr moved
    }
    lappend next $aim
  }
  set aims $next
  if {!$moved} break
  detailed_placement
  estimate_parasitics -placement
}

# An SRAM clock still early by more than sram_clock_tolerance, where no tree pin nearby is later (g_pe[4]'s banks
# came 108 and 120 ps before the mean from pins at the root's delay buffers), gets delay buffers ahead of its
# buffer, one a pass.
set delays 0
for {set pass 0} {$pass < $sram_clock_delay_passes} {incr pass} {
  ::clock_arrival::measure clk
  set early {}
  foreach iterm $sram_clock_pins buffer $sram_buffers {
    set error [expr {[arrival_ps [[$iterm getInst] getName]/clk SS] - $target}]
    if {$error < -$sram_clock_tolerance} { lappend early $buffer }
  }
  if {![llength $early]} break
  foreach buffer $early {
    set point [lmap value [$buffer getLocation] { expr {double($value) / $dbu} }]
    insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [$buffer getName]/A] -location $point \
      -buffer_name sram_clock_buffer_delay_$delays -net_name sram_clock_delay_$delays
    incr delays
  }
  detailed_placement
  estimate_parasitics -placement
}
set late {}
::clock_arrival::measure clk
foreach iterm $sram_clock_pins {
  set error [expr {[arrival_ps [[$iterm getInst] getName]/clk SS] - $target}]
  if {abs($error) > $sram_clock_tolerance} { lappend late [format "%s %+.1f ps" [[$iterm getInst] getName] $error] }
}
utl::info FLW 83 "SRAM clocks: [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] sram_clock_buffer_*_relay]] relays, $delays delay buffers; off the target by more than $sram_clock_tolerance ps: [expr {[llength $late] ? [join $late {, }] : {none}}]"
global_connect
detailed_placement
estimate_parasitics -placement

# TREE CELLS HELD
# In the first pass, timing repair resized clock gates and legalization moved them, which spread the gated
# branches by up to 100 ps. The tree stays as it is from here on.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^(clkbuf|delaybuf|clkload|sram_clock_buffer)} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}
estimate_parasitics -placement

# TIMING WITH THE TREE
# The port budgets count from the mean arrival at the registers, which only exists once the tree is built.
read_constraints flow/sdc/$level.func.sdc
estimate_parasitics -placement
repair_electrical_gates_free 7_cts
estimate_parasitics -placement
set cells_before [llength [get_cells *]]

# HOLD BEFORE REPAIR
# Hold slack at FF by kind of endpoint, for the record. No lockup latch stands between clock branches in the scan
# chains, so their links are counted on their own.
proc hold_record {} {
  global block sram_cells
  set kinds {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match SDFH* $name]} {
      dict lappend kinds "scan inputs" "[$inst getName]/SI"
      dict lappend kinds "register data" "[$inst getName]/D"
    } elseif {$name in $sram_cells || $name eq "pea_tile"} {
      set kind [expr {$name eq "pea_tile" ? "tile inputs" : "SRAM inputs"}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || [$mterm getName] eq "clk"} continue
        set pin "[$inst getName]/[$mterm getName]"
        dict lappend kinds [expr {[string match scan_in* [$mterm getName]] ? "scan inputs" : $kind}] $pin
      }
    }
  }
  set lines {}
  dict for {kind pins} $kinds {
    set worst 0.0
    set missed 0
    foreach pin $pins {
      set slack [get_property [get_pins $pin] slack_min]
      if {$slack eq "" || abs($slack) > 1e6} continue
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} { incr missed }
    }
    lappend lines [format "  %-14s %5d pins, %5d below zero, worst %.1f ps" $kind [llength $pins] $missed $worst]
  }
  return $lines
}
set hold_before [hold_record]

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
puts $handle "clock gates moved to their registers' centre: [llength $gate_moves]"
foreach move $gate_moves { puts $handle "  $move" }
puts $handle "hold at FF before repair"
puts $handle [join $hold_before "\n"]

# Tiles and SRAM clocks against the registers
lassign [::clock_arrival::measure clk] name pins means
foreach corner {SS FF} {
  set latency [tile_latency $corner]
  set mean [expr {1e12 * [dict get $means $corner]}]
  puts $handle [format "%s: register mean %.1f ps, tile view latency %.1f ps" $corner $mean $latency]
  for {set pe 0} {$pe < $tiles} {incr pe} {
    set arrival [arrival_ps u_tile_$pe/clk $corner]
    puts $handle [format "  u_tile_%d clk %.1f ps, internal registers %.1f ps, %+.1f ps from the mean" \
      $pe $arrival [expr {$arrival + $latency}] [expr {$arrival + $latency - $mean}]]
  }
  set offsets {}
  foreach iterm $sram_clock_pins {
    lappend offsets [expr {[arrival_ps [[$iterm getInst] getName]/clk $corner] - $mean}]
  }
  puts $handle [format "  SRAM clocks %+.1f to %+.1f ps from the mean" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}
set slews [lmap pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "name == CLK"] {
  get_property $pin slew_max
}]
puts $handle [format "register clock pins over 60 ps of slew at SS: %d of %d" \
  [llength [lmap slew $slews { expr {$slew > 60 ? 1 : [continue]} }]] [llength $slews]]
close $handle
report_clock_tree $path
tee -file $path -append {report_worst_slack -max -digits 1}
tee -file $path -append {report_worst_slack -min -digits 1}
tee -file $path -append {report_tns -digits 1}
tee -file $path -append {report_checks -path_delay min -corner FF -group_path_count 5 -format end -digits 1}
tee -file $path -append {report_checks -path_delay max -corner SS -group_path_count 5 -format end -digits 1}

report_stage 7_cts
write_stage 7_cts

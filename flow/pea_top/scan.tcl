source flow/scripts/common.tcl
load_stage 5_place SS
set_dont_use $place_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    set source [driver $net]
    if {$source eq "NULL"} { error "clock net [$net getName] has no driver" }
    set inst [$source getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { error "clock net [$net getName] is driven by [$inst getName]" }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The flop whose QN reaches a data pin through buffers and inverters only, or NULL.
proc source_flop {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} { return NULL }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return NULL }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# The pins that a net reaches through buffers and inverters.
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads [list $iterm]
    }
  }
  return $loads
}

# Halves a group of units ({name x y ...}) across the longer side of its bounding box until there are parts
# groups of nearly equal size.
proc bisect {units parts} {
  if {$parts == 1} { return [list $units] }
  set xs [lmap unit $units { lindex $unit 1 }]
  set ys [lmap unit $units { lindex $unit 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $units]
  set low [expr {$parts / 2}]
  set cut [expr {round([llength $sorted] * double($low) / $parts)}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [bisect [lrange $sorted $cut end] [expr {$parts - $low}]]]
}

proc port_centre {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no scan port $name" }
  return [centre [[lindex [$bterm getBPins] 0] getBBox]]
}

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  dict set flops [$inst getName] [list $inst [clock_port $clock_net] [$clock_net getName]]
}

# SYNCHRONIZERS
# A flop whose data comes straight from a flop of the other clock is a synchronizer's first stage. Its only
# successor in a chain is its own second stage, so that the first stage feeds nothing but the next flop.
set second_stage {}
dict for {name flop} $flops {
  lassign $flop inst clock
  set source [source_flop [$inst findITerm D]]
  if {$source eq "NULL" || [lindex [dict get $flops [$source getName]] 1] eq $clock} continue
  set followers {}
  foreach load [loads_through_buffers [[$inst findITerm QN] getNet]] {
    lassign $load iterm
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "D"} {
      lappend followers [$iterm getInst]
    } elseif {$pin ne "SI"} {
      error "synchronizer stage $name also drives [[$iterm getInst] getName]"
    }
  }
  if {[llength $followers] != 1} { error "synchronizer stage $name feeds [llength $followers] flops" }
  dict set second_stage $name [[lindex $followers 0] getName]
}
utl::info FLW 60 "[dict size $second_stage] synchronizers kept whole in the chains"

# Chain units: a flop, or a synchronizer's two stages in order, placed at its first flop.
proc units_of {clock} {
  global flops second_stage
  set seconds [dict values $second_stage]
  set units {}
  dict for {name flop} $flops {
    lassign $flop inst flop_clock clock_net
    if {$flop_clock ne $clock || $name in $seconds} continue
    set members [list $inst]
    if {[dict exists $second_stage $name]} { lappend members [lindex [dict get $flops [dict get $second_stage $name]] 0] }
    lappend units [list $name {*}[centre [$inst getBBox]] $clock_net $members]
  }
  return $units
}

# Orders a group of units from the end point backwards, so that the last flop stands nearest the end. The next
# unit is the nearest one left, and a unit on another clock branch (root or clock gate output) counts
# scan_branch_penalty further away.
proc order_units {units end} {
  global scan_branch_penalty dbu
  set penalty [expr {round($scan_branch_penalty * $dbu)}]
  set here $end
  set branch ""
  set order {}
  set wire 0
  while {[llength $units]} {
    set best -1
    for {set i 0} {$i < [llength $units]} {incr i} {
      lassign [lindex $units $i] name x y clock_net
      set cost [expr {[distance $here [list $x $y]] + ($branch ne "" && $clock_net ne $branch ? $penalty : 0)}]
      if {$best < 0 || $cost < $best_cost} {
        set best $i
        set best_cost $cost
      }
    }
    lassign [lindex $units $best] name x y branch members
    set wire [expr {$wire + [distance $here [list $x $y]]}]
    set here [list $x $y]
    set order [concat $members $order]
    set units [lreplace $units $best $best]
  }
  return [list $order $wire $here]
}

# Strings the flops from the net start_net to the pin end_iterm, and returns the wire length estimate.
proc stitch {order start_net end_iterm} {
  set crossings 0
  set branch ""
  set previous $start_net
  foreach inst $order {
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    if {$branch ne "" && $clock_net ne $branch} { incr crossings }
    set branch $clock_net
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $end_iterm disconnect
  $end_iterm connect $previous
  return $crossings
}

# PORT BUFFERS
# Each scan output keeps its own buffer beside its pin as the port's only driver, so that the long wire from the
# chain's last flop is repaired ahead of that buffer. The level's timing view gives an output the load index of its
# last driver: a wide repair buffer there (BUFx16f, whose tables start at 11.52 fF) left the 5 fF port load
# extrapolated, and the view missed the flat top by over 8 ps at scan_out[2] and scan_out[3].
set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]

proc place_near {inst point} {
  global core row_height
  set x [expr {max([$core xMin], min([$core xMax] - 2000, [lindex $point 0]))}]
  set y [expr {max([$core yMin], min([$core yMax] - $row_height, [lindex $point 1]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# The buffer that drives an output port, or a new one in place of the tie that held it low.
proc output_buffer {port} {
  global block buffer_master
  set net [[$block findBTerm $port] getNet]
  set source [driver $net]
  if {$source ne "NULL" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$source getInst]
    set source NULL
  }
  if {$source eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master ${port}_buffer]
    [$buffer findITerm Y] connect $net
    return $buffer
  }
  set inst [$source getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { error "$port is driven by [$inst getName]" }
  return $inst
}

# Buffers that repair put on a scan net between its driver and the pin end_iterm go, so that the pin sits on the
# driver's own net again. The RTL nets there are plain wires, so any inverters came in pairs.
proc unbuffer {net end_iterm} {
  while {[$end_iterm getNet] ne $net} {
    set inst [[driver [$end_iterm getNet]] getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { error "[$inst getName] drives [[$end_iterm getInst] getName]" }
    set input [[$inst findITerm A] getNet]
    $end_iterm disconnect
    $end_iterm connect $input
    if {[llength [[[$inst findITerm Y] getNet] getITerms]] == 1} {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

# Stops the stage unless every scan output port is driven by its own port buffer (outputN from buffer_ports, or
# PORT_buffer made here) and by nothing else.
proc check_scan_output_drivers {chains} {
  global block
  set ports [list scan_ring_out]
  for {set chain 0} {$chain < $chains} {incr chain} { lappend ports "scan_out\[$chain\]" }
  set wrong {}
  foreach port $ports {
    set drivers [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [[$iterm getInst] getName] : [continue]}
    }]
    if {[llength $drivers] != 1 || ![regexp {^(output[0-9]+|.*_buffer)$} [lindex $drivers 0]]} {
      lappend wrong "$port ([join $drivers ,])"
    }
  }
  if {[llength $wrong]} { error "scan outputs not driven by their own port buffer: [join $wrong {, }]" }
  utl::info FLW 94 "[llength $ports] scan outputs driven by their own port buffers"
}

# TILE CHAINS
# The RTL strings each chain through the tiles in index order, and their scan pins are macro inputs that
# equivalence compares, so the chains between the tiles keep the RTL's nets. The top's flops follow tile 7.
set tile_orders {}
set handle [open $tile_scan_order]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\d+) \d+ (\S+)$} $line -> chain name]} { dict lappend tile_orders $chain $name }
}
close $handle
if {[dict size $tile_orders] != $scan_chains} { error "$tile_scan_order holds [dict size $tile_orders] chains, not $scan_chains" }
set last_tile u_tile_[expr {$tiles - 1}]

# CORE CHAINS
# The core clock's flops are cut into one region for each chain, paired with the chains in the order of their
# centres, west to east and then south to north.
set regions {}
foreach group [bisect [units_of clk] $scan_chains] {
  set count [llength $group]
  set x [expr {[tcl::mathop::+ {*}[lmap unit $group { lindex $unit 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap unit $group { lindex $unit 2 }]] / $count}]
  lappend regions [list $x $y $group]
}
set regions [lsort -integer -index 0 [lsort -integer -index 1 $regions]]

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set tile_output [[$block findInst $last_tile] findITerm "scan_out\[$chain\]"]
  set buffer [output_buffer "scan_out\[$chain\]"]
  unbuffer [$tile_output getNet] [$buffer findITerm A]
  lassign [order_units [lindex $regions $chain 2] [centre [$buffer getBBox]]] order wire first_point
  set wire [expr {$wire + [distance $first_point [centre [$tile_output getBBox]]]}]
  set crossings [stitch $order [$tile_output getNet] [$buffer findITerm A]]
  place_near $buffer [port_centre "scan_out\[$chain\]"]

  set names {}
  for {set pe 0} {$pe < $tiles} {incr pe} {
    lappend names {*}[lmap name [dict get $tile_orders $chain] { string cat u_tile_$pe/ $name }]
  }
  lappend names {*}[lmap inst $order { $inst getName }]
  dict set chains $chain [list "scan_in\[$chain\]" "scan_out\[$chain\]" $names $crossings $wire]
}

# RING CHAIN
# The clk_ring flops form a chain of their own from scan_ring_in, which had no load, to scan_ring_out, which was
# tied low.
set input_net [[$block findBTerm scan_ring_in] getNet]
set input_buffer [odb::dbInst_create $block $buffer_master scan_ring_in_buffer]
place_near $input_buffer [port_centre scan_ring_in]
[$input_buffer findITerm A] connect $input_net
set ring_input [odb::dbNet_create $block scan_ring_in_buffered]
[$input_buffer findITerm Y] connect $ring_input

set buffer [output_buffer scan_ring_out]
lassign [order_units [units_of clk_ring] [port_centre scan_ring_out]] order wire first_point
set wire [expr {$wire + [distance $first_point [port_centre scan_ring_in]]}]
set crossings [stitch $order $ring_input [$buffer findITerm A]]
place_near $buffer [port_centre scan_ring_out]
dict set chains $scan_chains [list scan_ring_in scan_ring_out [lmap inst $order { $inst getName }] $crossings $wire]

set stitched [expr {[tcl::mathop::+ {*}[lmap {chain entry} $chains { llength [lindex $entry 2] }]] \
  - $tiles * [llength [concat {*}[dict values $tile_orders]]]}]
if {$stitched != [dict size $flops]} { error "the chains hold $stitched of [dict size $flops] top scan flops" }
global_connect

# CHAIN REPORT
# Lengths count every flop from the scan input to the scan output, the tiles' included. Branch changes count
# the top's links between flops on different clock nets (the root or a clock gate's output).
set handle [open $build/reports/scan_chains.txt w]
puts $handle [format "%-5s %-13s %-13s %6s %9s %8s  %s  %s" chain input output length branches wire_um first last]
dict for {chain entry} $chains {
  lassign $entry input output names crossings wire
  puts $handle [format "%-5d %-13s %-13s %6d %9d %8.1f  %s  %s" $chain $input $output [llength $names] $crossings \
    [expr {$wire / double($dbu)}] [lindex $names 0] [lindex $names end]]
}
close $handle

set handle [open $build/reports/scan_order.txt w]
dict for {chain entry} $chains {
  set position 0
  foreach name [lindex $entry 2] {
    puts $handle "$chain [incr position] $name"
  }
}
close $handle

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_electrical 6_scan
global_connect
detailed_placement
check_placement -verbose
check_scan_output_drivers $scan_chains
estimate_parasitics -placement

report_stage 6_scan
write_stage 6_scan
write_netlist $build/6_scan.v

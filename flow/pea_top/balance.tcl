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
# leaves ran 50 to 90 um of wire to their registers, and routing made those wires longer than the estimate
# (104.8 ps at TT on a leaf whose registers spread over 48 x 77 um). A leaf whose registers see more than
# clock_slew_limit ps of slew at SS, or spread over more than clock_leaf_span um (half perimeter), is split by
# place: its registers are grouped into clusters of at most clock_leaf_span, each driven from its centre by a
# copy of the leaf's buffer. (A buffer below the leaf for each cluster made those registers a stage later, and the
# ring's synchronizers 88 ps later than the mean.)
proc register_clusters {points span} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $points] < 2} { return [list $points] }
  # Halve along the longer side at the median, and split each half again as needed.
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_clusters [lrange $sorted 0 $half-1] $span] [register_clusters [lrange $sorted $half end] $span]]
}

proc split_leaves {} {
  global clock_slew_limit clock_split_buffer clock_leaf_span
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  set split 0
  set moved 0
  dict for {name registers} $leaves {
    set points {}
    set worst 0.0
    foreach pin $registers {
      lassign [lrange [[sta::sta_to_db_pin $pin] getAvgXY] 1 2] x y
      lappend points [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set clusters [register_clusters $points $clock_leaf_span]
    set source [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    set driver [expr {$source eq "" ? "NULL" : [[sta::sta_to_db_pin $source] getInst]}]
    set clone [expr {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]}]
    # A leaf buffer far from its one cluster moves to the cluster's centre. The tree builder left buffers 50 um
    # from their registers in the channel between the tile rows, and those wires read 100 to 110 ps of slew at
    # TT once routed, against under 55 ps at SS on the estimate.
    if {[llength $clusters] == 1 && $clone} {
      set cluster [lindex $clusters 0]
      set x [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 2 }]] / [llength $cluster]}]
      lassign [lrange [[sta::sta_to_db_pin $source] getAvgXY] 1 2] dx dy
      if {abs($dx / double($dbu) - $x) + abs($dy / double($dbu) - $y) > $clock_leaf_span / 2.0} {
        $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $driver setPlacementStatus PLACED
        incr moved
      }
    }
    if {[llength $clusters] == 1 && $worst <= $clock_slew_limit} continue
    incr split
    foreach cluster $clusters {
      set pins [lmap point $cluster { lindex $point 0 }]
      set x [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 2 }]] / [llength $cluster]}]
      if {!$clone} {
        # Behind a clock gate the cluster gets a buffer of its own, one stage more.
        insert_buffer -buffer_cell $clock_split_buffer -load_pins $pins -location [list $x $y] \
          -buffer_name clkbuf_split_$count -net_name clknet_split_$count
        incr count
        continue
      }
      # A buffered leaf is copied, so its clusters keep the leaf's depth in the tree: the copy takes the leaf
      # driver's input and drives the cluster from its centre.
      set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$count]
      [$copy findITerm A] connect [[$driver findITerm A] getNet]
      set net [odb::dbNet_create $block clknet_split_$count]
      $net setSigType CLOCK
      [$copy findITerm Y] connect $net
      foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $copy setPlacementStatus PLACED
      incr count
    }
    # A copied leaf's own driver is left with no load.
    if {$clone && [llength [[[$driver findITerm Y] getNet] getITerms]] == 1} {
      set net [[$driver findITerm Y] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  detailed_placement
  utl::info FLW 71 "$split clock leaves split into $count, $moved leaf buffers moved to their registers"
}

# GATE SUBTREES
# The tree builder's subtree below a clock gate took three levels and up to 191 ps at SS where the gate's registers
# spread over 100 um (u_dma0.u_spare_gate's 77 registers), its levels zig-zagging 46 to 78 um between each other,
# while a gate of 16 registers took 76 ps: the gates' branches then lay from 57 ps before to 84 ps after the
# registers' mean on the tree stage's estimate. A gate whose registers fall into clock_gate_min_clusters clusters
# or more has that subtree rebuilt in two levels of the same depth everywhere: its registers are grouped by place
# into clusters of at most clock_gate_leaf_size registers and clock_gate_span um (half perimeter), each driven from
# its centre by a leaf buffer; the leaves are grouped by place into groups of at most clock_gate_trunk_size leaves
# and clock_gate_trunk_span um, each driven from its centre by a trunk buffer, and the gate, which stays at the
# centre of its registers, drives the trunks. A smaller gate keeps the tree builder's subtree.
proc gate_clusters {points span size} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {($width + $height <= $span && [llength $points] <= $size) || [llength $points] < 2} { return [list $points] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_clusters [lrange $sorted 0 $half-1] $span $size] [gate_clusters [lrange $sorted $half end] $span $size]]
}

# The buffers, dummy loads and nets below a net down to its sinks, as {cells nets sinks}; an inverter that drives
# a net makes it "".
proc gate_cone {net} {
  set buffers {}
  set nets {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # The tree builder hangs inverters with no load on its nets as dummy loads (clkload*); they go with the subtree.
    if {[string match *INV* $master]} {
      if {[[$inst findITerm Y] getNet] ne "NULL" && ![string match clkload* [$inst getName]]} { return "" }
      lappend buffers $inst
      continue
    }
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend buffers $inst
      if {$output eq "NULL"} continue
      lappend nets $output
      set below [gate_cone $output]
      if {$below eq ""} { return "" }
      lassign $below b n s
      lappend buffers {*}$b
      lappend nets {*}$n
      lappend sinks {*}$s
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $nets $sinks]
}

proc rebuild_gate_subtrees {} {
  global clock_gate_span clock_gate_leaf_size clock_gate_min_clusters clock_gate_trunk_buffer clock_gate_leaf_buffer
  global clock_gate_trunk_span clock_gate_trunk_size
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunk_master [[ord::get_db] findMaster $clock_gate_trunk_buffer]
  set leaf_master [[ord::get_db] findMaster $clock_gate_leaf_buffer]
  set rebuilt 0
  set trunks 0
  set leaves 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set cone [gate_cone $gclk]
    if {$cone eq ""} {
      utl::warn FLW 80 "[$gate getName]: an inverter below the gate, its subtree is kept"
      continue
    }
    lassign $cone buffers nets sinks
    set points {}
    foreach iterm $sinks {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend points [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {![llength $points]} continue
    set clusters [gate_clusters $points $clock_gate_span $clock_gate_leaf_size]
    if {[llength $clusters] < $clock_gate_min_clusters} continue
    foreach iterm $sinks { $iterm disconnect }
    foreach inst $buffers { odb::dbInst_destroy $inst }
    foreach net $nets { odb::dbNet_destroy $net }
    # The leaves are grouped by place in turn, each group under a trunk buffer at its centre: one trunk for all of a
    # gate's leaves ran 45 um star wires to ten leaves, which global routing made 110 ps long at SS.
    set leaf_points {}
    foreach cluster $clusters {
      set x [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 2 }]] / [llength $cluster]}]
      lappend leaf_points [list $cluster $x $y]
    }
    set groups [gate_clusters $leaf_points $clock_gate_trunk_span $clock_gate_trunk_size]
    foreach group $groups {
      set tx [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / [llength $group]}]
      set ty [expr {[tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / [llength $group]}]
      set trunk [odb::dbInst_create $block $trunk_master clkbuf_gate_trunk_$trunks]
      set trunk_net [odb::dbNet_create $block clknet_gate_trunk_$trunks]
      $trunk_net setSigType CLOCK
      [$trunk findITerm A] connect $gclk
      [$trunk findITerm Y] connect $trunk_net
      $trunk setLocation [expr {round($tx * $dbu)}] [expr {round($ty * $dbu)}]
      $trunk setPlacementStatus PLACED
      incr trunks
      foreach point $group {
        lassign $point cluster x y
        set leaf [odb::dbInst_create $block $leaf_master clkbuf_gate_leaf_$leaves]
        set net [odb::dbNet_create $block clknet_gate_leaf_$leaves]
        $net setSigType CLOCK
        [$leaf findITerm A] connect $trunk_net
        [$leaf findITerm Y] connect $net
        foreach register $cluster { [lindex $register 0] connect $net }
        $leaf setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $leaf setPlacementStatus PLACED
        incr leaves
      }
    }
    utl::info FLW 81 [format "%s: %d registers, the tree builder's %d cells replaced by %d trunks and %d leaves" \
      [$gate getName] [llength $sinks] [llength $buffers] [llength $groups] [llength $clusters]]
    incr rebuilt
  }
  utl::info FLW 82 "$rebuilt clock gates' subtrees rebuilt, $trunks trunk and $leaves leaf buffers"
  return $rebuilt
}

# TREE PINS
# Arrival of a clock pin in ps, and the input pins of the ungated tree below a net: the tree's buffers and the
# registers on them, where an SRAM clock or a late gate can be tapped.
proc arrival_ps {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [expr {1e12 * [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]}]
}

proc tree_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::sram_cells || $master eq "pea_tile" || [string match ICG* $master]} continue
    lappend pins $iterm
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pins {*}[tree_pins $output] }
    }
  }
  return $pins
}

# LATE GATES
# A clock gate hangs on a leaf of the ungated tree, at the registers' depth, and the tree builder builds the gate's
# own subtree below it. Where the gate's registers spread over 80 um, that subtree took three levels and 147 ps at
# SS (u_dma1.g_queue[0]'s 64 registers, 69 ps after the registers' mean at global route), and no buffer ahead of
# the gate could be taken out, since the gate's driver feeds other cells too. Such a gate is fed instead by a
# buffer of its own (clkbuf_retap_*) at an earlier pin of the ungated tree: the pin within clock_retap_reach um
# whose arrival at SS, plus the buffer and about clock_retap_wire_ps a um of wire, comes nearest the gate's
# clock arrival less the branch's lateness. A gate already fed so has its buffer moved to a new pin.
# A late leaf of the ungated tree with no balance buffer ahead of it is fed the same way at its buffer's input.
# On the tree stage of commit 241beee, split leaves of the broadcast registers at the west edge stood 171 to 211 um
# from their parents, no tree pin within clock_feed_reach matched the parents' arrival, and their registers stood
# up to 178.9 ps after the mean, 152.8 ps on the final top. Such a leaf may stand 55 um or more from the trunk of
# the tree, where the early pins are, so a leaf's reach is clock_leaf_retap_reach. With the gates' 60 um, two split
# leaves of u_ring's clk flops at (128.6, 108.9) and (160.9, 105.8) um found no pin within 95 ps of their aim.
set ::clock_leaf_retap_reach 80   ;# um
# The choice is made for every late gate of a pass before any is fed anew, since a timing query between the edits
# and the next estimate finds the parasitics out of step (EST-0104). A choice that misses by more than
# clock_retap_tolerance and by more than half the lateness is not taken.
proc retap_choice {gate lateness} {
  global clock_retap_buffer_ps clock_retap_wire_ps clock_retap_reach clock_retap_tolerance clock_leaf_retap_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [sta::sta_to_db_inst [get_cells $gate]]
  set is_gate [string match ICG* [[$inst getMaster] getName]]
  set input [expr {$is_gate ? "CLK" : "A"}]
  set reach [expr {$is_gate ? $clock_retap_reach : $clock_leaf_retap_reach}]
  set clock_pin [$inst findITerm $input]
  lassign [lrange [$clock_pin getAvgXY] 1 2] x y
  set aim [expr {[arrival_ps $gate/$input SS] - $lateness}]
  # No pin at or below a buffer's output is a candidate.
  set output [$inst findITerm Y]
  set below {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} { set below [tree_pins [$output getNet]] }
  # The gate's present feed is no candidate.
  set source [[$clock_pin getNet] getFirstOutput]
  set own ""
  if {$source ne "NULL" && [string match clkbuf_retap_* [[$source getInst] getName]]} { set own [$source getInst] }
  set best ""
  foreach iterm [tree_pins [[$block findBTerm clk] getNet]] {
    if {$own ne "" && [$iterm getInst] eq $own} continue
    if {[$iterm getNet] eq [$clock_pin getNet] || [$iterm getInst] eq $inst || $iterm in $below} continue
    if {$output ne "NULL" && [$iterm getNet] eq [$output getNet]} continue
    lassign [lrange [$iterm getAvgXY] 1 2] px py
    set length [expr {double(abs($px - $x) + abs($py - $y)) / $dbu}]
    if {$length > $reach} continue
    if {[catch {arrival_ps "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" SS} arrival]} continue
    set miss [expr {abs($arrival + $clock_retap_buffer_ps + $clock_retap_wire_ps * $length - $aim)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $iterm $px $py $length] }
  }
  # A choice that misses by more than clock_retap_tolerance is still taken where it takes off at least half of the
  # lateness: a branch left early gets delay buffers in the next pass, a late one none.
  if {$best eq "" || [lindex $best 0] > max($clock_retap_tolerance, $lateness / 2.0)} {
    utl::warn FLW 72 [format "%s: no tree pin within %.0f um feeds it %.1f ps earlier within %.0f ps (clock at %.1f ps, best miss %s)" \
      $gate $reach $lateness $clock_retap_tolerance [expr {$aim + $lateness}] \
      [expr {$best eq "" ? "none" : [format %.1f [lindex $best 0]]}]]
    return ""
  }
  lassign $best miss iterm px py length
  utl::info FLW 73 [format "%s fed from %s/%s, %.1f um away, to come %.1f ps earlier (miss %.1f ps by the estimate)" \
    $gate [[$iterm getInst] getName] [[$iterm getMTerm] getName] $length $lateness $miss]
  return [list $clock_pin $own [$iterm getNet] $px $py]
}

proc retap_apply {choice} {
  global clock_retap_buffer
  set block [ord::get_db_block]
  lassign $choice clock_pin own net px py
  if {$own eq ""} {
    set count [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] clkbuf_retap_*]]
    set own [odb::dbInst_create $block [[ord::get_db] findMaster $clock_retap_buffer] clkbuf_retap_$count]
    set output [odb::dbNet_create $block clknet_retap_$count]
    $output setSigType CLOCK
    $clock_pin disconnect
    [$own findITerm Y] connect $output
    $clock_pin connect $output
  } else {
    [$own findITerm A] disconnect
  }
  [$own findITerm A] connect $net
  $own setLocation $px $py
  $own setPlacementStatus PLACED
}

# LONG FEEDS
# A leaf copied to a cluster of its registers keeps its parent, and the tree builder's own buffers may stand far
# from theirs. At global route a copy 137 um from its parent read 244 ps after it, 170 ps more than the tree stage's
# estimate on M5 had given, and its six registers 140 ps after the mean. Each buffer of the ungated tree whose input
# wire is longer than clock_feed_reach um is fed instead from the tree pin within that reach whose arrival at SS,
# plus about clock_retap_wire_ps a um, comes nearest its parent's output and a short wire (clock_feed_wire_ps), so
# that it keeps its place in the tree. No pin of its own subtree is a candidate. (The same rule applied inside the
# clock gates' subtrees re-fed 29 more buffers there and raised port skew at global route from 59.0 to 85.1 ps,
# so it stays with the ungated tree.)
proc shorten_feeds {} {
  global clock_feed_reach clock_feed_wire_ps clock_retap_wire_ps clock_retap_tolerance
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  ::clock_arrival::measure clk
  set pins [tree_pins [[$block findBTerm clk] getNet]]
  set choices {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set source [[$iterm getNet] getFirstOutput]
    if {$source eq "NULL"} continue
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    lassign [lrange [$source getAvgXY] 1 2] sx sy
    set feed [expr {double(abs($sx - $x) + abs($sy - $y)) / $dbu}]
    if {$feed <= $clock_feed_reach} continue
    set aim [expr {[arrival_ps "[[$source getInst] getName]/[[$source getMTerm] getName]" SS] + $clock_feed_wire_ps}]
    set output [[$inst findITerm Y] getNet]
    set below [expr {$output eq "NULL" ? {} : [tree_pins $output]}]
    set best ""
    foreach candidate $pins {
      if {[$candidate getNet] eq [$iterm getNet] || [$candidate getInst] eq $inst || $candidate in $below} continue
      lassign [lrange [$candidate getAvgXY] 1 2] px py
      set length [expr {double(abs($px - $x) + abs($py - $y)) / $dbu}]
      if {$length > $clock_feed_reach} continue
      if {[catch {arrival_ps "[[$candidate getInst] getName]/[[$candidate getMTerm] getName]" SS} arrival]} continue
      set miss [expr {abs($arrival + $clock_retap_wire_ps * $length - $aim)}]
      if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $candidate $length] }
    }
    if {$best eq "" || [lindex $best 0] > $clock_retap_tolerance} {
      utl::warn FLW 74 [format "%s: fed over %.1f um, no tree pin within %.0f um comes within %.0f ps of its parent" \
        [$inst getName] $feed $clock_feed_reach $clock_retap_tolerance]
      continue
    }
    lassign $best miss candidate length
    utl::info FLW 75 [format "%s fed over %.1f um, now from %s/%s over %.1f um (miss %.1f ps by the estimate)" \
      [$inst getName] $feed [[$candidate getInst] getName] [[$candidate getMTerm] getName] $length $miss]
    lappend choices [list $iterm [$candidate getNet]]
  }
  foreach choice $choices {
    lassign $choice iterm net
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 76 "[llength $choices] tree buffers fed from nearer pins"
  return [llength $choices]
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

# Tiles and SRAM clocks against the registers' mean, at each corner, appended to a report.
proc report_macro_clocks {path {label ""}} {
  global sram_cells
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure clk] name pins means
  set handle [open $path a]
  if {$label ne ""} { puts $handle $label }
  foreach corner [lsort [dict keys $means]] {
    set latency [tile_latency $corner]
    set mean [expr {1e12 * [dict get $means $corner]}]
    puts $handle [format "%s: register mean %.1f ps, tile view latency %.1f ps" $corner $mean $latency]
    set srams {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master eq "pea_tile"} {
        set arrival [arrival_ps [$inst getName]/clk $corner]
        puts $handle [format "  %s clk %.1f ps, internal registers %.1f ps, %+.1f ps from the mean" \
          [$inst getName] $arrival [expr {$arrival + $latency}] [expr {$arrival + $latency - $mean}]]
      } elseif {$master in $sram_cells} {
        lappend srams [list [expr {[arrival_ps [$inst getName]/clk $corner] - $mean}] [$inst getName]]
      }
    }
    if {[llength $srams]} {
      set srams [lsort -real -index 0 $srams]
      puts $handle [format "  SRAM clocks %+.1f ps (%s) to %+.1f ps (%s) from the mean" {*}[lindex $srams 0] {*}[lindex $srams end]]
      puts $handle "  [join [lmap item $srams { format {%s %+.1f} [lindex $item 1] [lindex $item 0] }] {, }]"
    }
  }
  close $handle
}

# The balance buffers in a row ahead of a pin, the nearest first. A leaf's buffers may stand ahead of its own
# driver.
proc balance_chain {pin} {
  set chain {}
  set pin [get_pins $pin]
  set first 1
  while {1} {
    set source [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$source eq ""} break
    set inst [get_cells -of_objects $source]
    if {![string match clkbuf_balance* [get_full_name $inst]]} {
      if {!$first || ![string match BUF* [get_property $inst ref_name]]} break
      set first 0
      set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
      continue
    }
    set first 0
    lappend chain [get_full_name $inst]
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
  return $chain
}

# A delay buffer for a leaf's registers goes ahead of the leaf's driver where that drives only those registers,
# so the registers keep the driver's strength. Put between the leaf and its registers, a BUFx4f drove 48 x 77 um
# of wire with 104.8 ps of slew at TT.
proc delay_point {loads} {
  set nets [lsort -unique [lmap pin $loads { get_full_name [get_nets -of_objects [get_pins $pin]] }]]
  if {[llength $nets] != 1} { return $loads }
  set sinks [lsort [lmap pin [get_pins -of_objects [get_nets $nets] -filter "direction == input"] { get_full_name $pin }]]
  if {$sinks ne [lsort $loads]} { return $loads }
  set source [get_pins -of_objects [get_nets $nets] -filter "direction == output"]
  if {$source eq "" || ![string match BUF* [get_property [get_cells -of_objects $source] ref_name]]} { return $loads }
  return [list [get_full_name [lindex [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] 0]]]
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

# The distance in um from the driver ahead of a one-load buffer to that load: the wire that taking it out leaves.
proc unbuffered_reach {inst} {
  set block [ord::get_db_block]
  set input [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]]
  set load [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
  set points {}
  foreach cell [list $driver $load] {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  lassign $points x0 y0 x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / [$block getDbUnitsPerMicron]}]
}

# The nearest of the tree builder's delay buffers ahead of a pin, where it drives nothing else and taking it out
# leaves at most balance_unbuffer_reach of wire, else "". The builder also strings its delay buffers along long
# wires: in a build of c94336e the routed balance took out three in turn ahead of clkbuf_leaf_0_clk, which left
# 135 um of unbuffered wire there and brought the flag column's gated registers from +47.6 to +223.8 ps after the
# mean at SS, and the hold repair then stopped (RSZ-3009).
set ::balance_unbuffer_reach 20   ;# um
proc tree_delay_buffer {pin} {
  global balance_unbuffer_reach
  set pin [get_pins $pin]
  while {1} {
    set source [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$source eq ""} { return "" }
    set inst [get_cells -of_objects $source]
    if {[string match ICG* [get_property $inst ref_name]]} { return "" }
    if {[string match delaybuf_* [get_full_name $inst]]} {
      set loads [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"]
      if {[llength $loads] != 1} { return "" }
      if {[unbuffered_reach $inst] <= $balance_unbuffer_reach} { return [get_full_name $inst] }
    }
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
}

# retap 0 leaves late gates as they are: on global-route parasitics, the resizer stopped with EST-0104 after a gate
# had been fed anew.
proc balance_branches {estimate {remove 1} {retap 1}} {
  global balance_bar balance_margin balance_tolerance balance_buffer balance_passes sram_cells
  set tiles [get_pins -of_objects [get_cells -filter "ref_name == pea_tile" *] -filter "name == clk"]
  set added 0
  set removed 0
  set fed 0
  for {set pass 0} {$pass < $balance_passes} {incr pass} {
    # A branch is the registers of one leaf net, delayed ahead of the leaf's buffer, or the registers that a
    # clock gate drives itself, delayed ahead of the gate.
    set branches {}
    foreach pin [all_registers -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in [concat $sram_cells pea_tile]} continue
      set gate [branch_of $pin]
      set leaf [get_nets -of_objects $pin]
      set driver [get_cells -of_objects [get_pins -of_objects $leaf -filter "direction == output"]]
      if {$gate eq ""} {
        dict set branches [get_full_name $pin] [list leaf [get_full_name $leaf]]
      } elseif {[string match BUF* [get_property $driver ref_name]]} {
        dict set branches [get_full_name $pin] [list gated_leaf [get_full_name $leaf]]
      } else {
        dict set branches [get_full_name $pin] [list gate $gate]
      }
    }
    lassign [::clock_arrival::measure clk] name pins means
    set early {}
    set late {}
    set retaps {}
    set members {}
    set ungated_late 0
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
      # The ungated registers hang on one tree of their own behind the tree builder's delay buffers. Where
      # that tree as a whole is late (its mean more than balance_tolerance after the registers' mean, its latest
      # register outside the window, its earliest a buffer's delay inside it), one of those buffers goes.
      set ungated {}
      dict for {branch values} $times {
        if {[lindex $branch 0] eq "leaf"} { lappend ungated {*}$values }
      }
      if {[llength $ungated]} {
        set mean [expr {1e12 * [dict get $means $corner]}]
        set window [expr {$balance_bar - $balance_margin}]
        set offset [expr {1e12 * [tcl::mathop::+ {*}$ungated] / [llength $ungated] - $mean}]
        set first [expr {1e12 * [tcl::mathfunc::min {*}$ungated] - $mean}]
        set last [expr {1e12 * [tcl::mathfunc::max {*}$ungated] - $mean}]
        if {$offset > $balance_tolerance && $last > $window && $first - 2 * $balance_tolerance > -$window} {
          set ungated_late 1
        }
      }
      dict for {branch values} $times {
        set offset [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values] - $target}]
        # A branch later than the mean plus balance_bar less balance_margin loses one of the balance buffers
        # ahead of it, where an earlier pass or stage put them, unless remove is 0. (On a routed database the
        # incremental global router stops with GRT-0703 once a removal gives a net pins off its wires.)
        if {$remove && $offset > 2 * ($balance_bar - $balance_margin) + $balance_tolerance} {
          lassign $branch kind name
          set pin [expr {$kind eq "gate" ? "$name/CLK" : [lindex [dict get $members $branch] 0]}]
          set chain [balance_chain $pin]
          # Without a balance buffer of its own, a late gate's branch loses one of the tree builder's delay buffers
          # ahead of its gate, where that buffer drives the gate alone.
          if {![llength $chain] && $kind ne "leaf"} {
            set gate [branch_of [lindex [dict get $members $branch] 0]]
            set chain [tree_delay_buffer $gate/CLK]
            # With none, the gate is fed from an earlier pin of the tree, by the lateness of its latest branch
            # after the mean, so that its latest branch comes to about the mean.
            if {![llength $chain] && $retap} {
              set lateness [expr {$offset - ($balance_bar - $balance_margin)}]
              if {![dict exists $retaps $gate] || [dict get $retaps $gate] < $lateness} {
                dict set retaps $gate $lateness
              }
            }
          } elseif {![llength $chain] && $retap} {
            # A late ungated leaf is fed anew at its buffer by its lateness after the mean.
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
            if {[llength $driver] == 1 && [string match BUF* [get_property $driver ref_name]]} {
              set buffer [get_full_name $driver]
              set lateness [expr {$offset - ($balance_bar - $balance_margin)}]
              if {![dict exists $retaps $buffer] || [dict get $retaps $buffer] < $lateness} {
                dict set retaps $buffer $lateness
              }
            }
          }
          if {[llength $chain] && $chain ni $late} { lappend late $chain }
          continue
        }
        if {$offset >= -$balance_tolerance} continue
        lassign $branch kind name
        set loads [expr {$kind eq "gate" ? [list $name/CLK] : [lsort -unique [dict get $members $branch]]}]
        if {$loads ni $early} { lappend early $loads }
      }
      # A tile's registers stand at its clock pin plus the latency of its view. They are aimed at the registers'
      # mean itself, not at the branches' target: the tile's own budgets and the top's leave 70 ps between a link
      # port and the tile's pin on each side (the tile takes link inputs at 750 ps after its registers' mean and
      # gives link outputs by 500 ps; the top gives and takes them at 680 ps from its own mean), so a tile early
      # by the 45 ps that a register branch may be spends most of that on the link inputs. On the final top of
      # make signoff of commit a368a14, link_in_valid into u_tile_0 missed setup by 24.5 ps at SS.
      foreach pin $tiles {
        set vertex [lindex [$pin vertices] 0]
        set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
        set offset [expr {1e12 * ($arrival - [dict get $means $corner]) + [tile_latency $corner]}]
        if {$offset < -$balance_tolerance && [list [get_full_name $pin]] ni $early} { lappend early [list [get_full_name $pin]] }
      }
    }
    # Late gates and leaves without a buffer to take out are fed anew, alone in their pass.
    set choices {}
    dict for {gate lateness} $retaps {
      if {$lateness <= $balance_tolerance} continue
      set choice [retap_choice $gate $lateness]
      if {$choice ne ""} { lappend choices $choice }
    }
    if {[llength $choices]} {
      foreach choice $choices { retap_apply $choice }
      incr fed [llength $choices]
      detailed_placement
      eval $estimate
      continue
    }
    if {$remove && $ungated_late} {
      set leaf [lindex [dict keys [dict filter $branches value {leaf *}]] 0]
      set buffer [tree_delay_buffer $leaf]
      if {$buffer ne "" && [unbuffer $buffer]} {
        incr removed
      } else {
        set ungated_late 0
      }
    }
    if {![llength $early] && ![llength $late] && !$ungated_late} break
    foreach chain $late {
      foreach name $chain {
        if {[unbuffer $name]} {
          incr removed
          break
        }
      }
    }
    foreach loads $early {
      insert_buffer -buffer_cell $balance_buffer -load_pins [get_pins [delay_point $loads]] \
        -buffer_name clkbuf_balance_$added -net_name clknet_balance_$added
      incr added
    }
    detailed_placement
    eval $estimate
  }
  utl::info FLW 70 "$added delay buffers ahead of clock gates, leaves and tiles, $removed taken out, $fed gates and leaves fed anew"
  return $added
}

# EXTREME REGISTERS
# The count latest and earliest registers at SS, each with its clock path back to the root: every driver with its
# cell, place and arrival, and the wire from it to the next stage.
proc report_clock_extremes {path count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [::clock_arrival::measure clk] name pins means
  set mean [expr {1e12 * [dict get $means SS]}]
  set values {}
  dict for {pin corners} $pins { lappend values [list [expr {1e12 * [dict get $corners SS]}] $pin] }
  set values [lsort -real -index 0 $values]
  set handle [open $path a]
  foreach {label items} [list latest [lreverse [lrange $values end-[expr {$count - 1}] end]] earliest [lrange $values 0 [expr {$count - 1}]]] {
    puts $handle "$label registers at SS, register mean [format %.1f $mean] ps"
    foreach item $items {
      lassign $item arrival pin
      puts $handle [format "  %+6.1f ps %s" [expr {$arrival - $mean}] [sta::get_full_name $pin]]
      set iterm [sta::sta_to_db_pin $pin]
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      set stage [get_pins [sta::get_full_name $pin]]
      for {set depth 0} {$depth < 12} {incr depth} {
        set source [get_pins -of_objects [get_nets -of_objects $stage] -filter "direction == output"]
        if {$source eq ""} break
        set cell [get_cells -of_objects $source]
        set db_source [sta::sta_to_db_pin $source]
        lassign [lrange [$db_source getAvgXY] 1 2] sx sy
        set vertex [lindex [$source vertices] 0]
        set times [::clock_arrival::at_vertex $vertex rise]
        set time [expr {[dict exists $times clk SS] ? 1e12 * [dict get $times clk SS] : -1}]
        set fanout [llength [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"]]
        puts $handle [format "      %-40s %-26s (%6.1f, %6.1f) %6.1f ps, %3d loads, %5.1f um to the next" \
          [get_full_name $cell] [get_property $cell ref_name] [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}] \
          $time $fanout [expr {(abs($sx - $x) + abs($sy - $y)) / double($dbu)}]]
        set x $sx
        set y $sy
        set stage [get_pins -quiet [get_full_name $cell]/CLK]
        if {$stage eq ""} { set stage [lindex [get_pins -of_objects $cell -filter "direction == input"] 0] }
      }
    }
  }
  close $handle
}

# REPAIR WITH THE GATES FREED
# The tree's clock gates are held dont_touch from the tree stage on, which bars the slew repair from a buffer ahead
# of their enables and scan enables (RSZ-3006 stopped the tree stage once the gates stood at their registers). The
# repair sizes no clock net, so the gates are freed for it and held again after it.
proc repair_electrical_gates_free {stage} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} { unset_dont_touch $gates }
  repair_electrical $stage
  if {[llength $gates]} { set_dont_touch $gates }
}

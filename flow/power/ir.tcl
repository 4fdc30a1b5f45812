set level $::env(LEVEL)
set out $::env(OUT_DIR)
set scale [expr {[info exists ::env(IR_SCALE)] ? $::env(IR_SCALE) : 1.25}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/scripts/kit.tcl
source flow/$level/config.tcl
source $platform_dir/liberty_suppressions.tcl
file mkdir $out

# DESIGN AT TT
foreach lib [concat [kit_liberty TT $vt_list] [dict get $macro_libs TT]] {
  read_liberty $lib
}
read_db $::env(DESIGN)

# A routed database comes with its SPEF. Without one, for a stage before routing, the wires are estimated from
# the placement. The platform's setRC.tcl is not read, because it also changes the layer resistances that the grid
# analysis uses.
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set ::clock_tree_built 1
if {$spef eq ""} {
  set_wire_rc -signal -layer M3
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef
}
source flow/sdc/$level.func.sdc
if {$spef ne ""} { read_spef $spef }

# FULL-LOAD POWER
# Every standard cell draws its own power in the workload's window, times the scale. Hard instances draw the
# figures in MACRO_MW (cell name, mW), also times the scale, and the tiles at the top draw TILE_MW (instance, mW),
# each tile's own workload power.
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation > $out/ir_annotation.txt
report_power > $out/ir_power.txt
set macro_mw [expr {[info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : {}}]
set tile_mw [expr {[info exists ::env(TILE_MW)] ? $::env(TILE_MW) : {}}]
set scene [sta::cmd_scene]
set total 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $tile_mw $name]} {
    set watts [expr {[dict get $tile_mw $name] * 1e-3}]
  } elseif {[dict exists $macro_mw $master]} {
    set watts [expr {[dict get $macro_mw $master] * 1e-3}]
  } elseif {[[$inst getMaster] isBlock]} {
    error "no power given for $name ($master)"
  } else {
    set cell [sta::find_instance $name]
    if {$cell eq "NULL"} continue
    set watts [lindex [sta::instance_power $cell $scene] 3]
  }
  set watts [expr {$scale * $watts}]
  set total [expr {$total + $watts}]
  set_pdnsim_inst_power -inst $name -power $watts
}
utl::info FLW 60 [format "%s draws %.2f mW, %.2f times its full-load power" $level [expr {1e3 * $total}] $scale]

# BLOCK OUTLINES
# The solver reports each hard instance at one node, so the maps draw its outline in the colour of that node.
set handle [open $out/blocks.txt w]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $handle [format "%s %.3f %.3f %.3f %.3f" [$inst getName] [ord::dbu_to_microns [$box xMin]] \
    [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $handle

# FEED POINTS
# The top is fed at its bumps, the points of bumps.toml on its M9 straps. The tile is fed where the top's M7
# straps cross its M6 supply pins, as TILE_FEEDS gives them (strap centres in the tile's frame).
set supply 0.7
if {$level eq "pea_top"} {
  set handle [open $::env(BUMPS)]
  set text [read $handle]
  close $handle
  foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body]} { error "bumps.toml has no sources for $net" }
    dict set feeds $net {}
    foreach {match x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $body] {
      dict lappend feeds $net [list $x $y 1.6]
    }
  }
} else {
  set handle [open $::env(TILE_FEEDS)]
  set straps [split [string trim [read $handle]] "\n"]
  close $handle
  foreach net {VDD VSS} {
    dict set feeds $net {}
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set low [ord::dbu_to_microns [$box xMin]]
          set high [ord::dbu_to_microns [$box xMax]]
          set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
          set size [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
          foreach strap $straps {
            lassign $strap strap_net x
            if {$strap_net ne $net || $x <= $low || $x >= $high} continue
            dict lappend feeds $net [list $x $y $size]
          }
        }
      }
    }
  }
}

# STATIC IR DROP
set report $out/ir.txt
close [open $report w]
foreach net {VDD VSS} voltage [list $supply 0.0] {
  set points [dict get $feeds $net]
  if {![llength $points]} { error "$net has no feed point" }
  set handle [open $out/ir_$net.loc w]
  foreach point $points {
    lassign $point x y size
    puts $handle [format "%.3f, %.3f, %.3f, %s" $x $y $size $voltage]
  }
  close $handle
  utl::info FLW 61 "$net: [llength $points] feed points at $voltage V"
  set_pdnsim_net_voltage -net $net -voltage $voltage
  tee -file $report -append [list analyze_power_grid -net $net -vsrc $out/ir_$net.loc -source_type BUMPS \
    -voltage_file $out/ir_$net.csv]
}

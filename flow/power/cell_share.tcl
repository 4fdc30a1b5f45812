set level $::env(LEVEL)
set design $::env(DESIGN)
set slvt_bar [expr {[info exists ::env(SLVT_BAR)] ? $::env(SLVT_BAR) : 35.0}]
source flow/scripts/kit.tcl
source flow/$level/config.tcl

# BARS
# The tile keeps the floorplan rule of 56% utilization within 5 points. The top has no utilization target.
set utilization_bars {pea_tile 61.0}
if {[info exists ::env(UTILIZATION_BAR)]} { dict set utilization_bars $level $::env(UTILIZATION_BAR) }

if {[file extension $design] eq ".def"} {
  foreach lef [concat [kit_lefs $vt_list] $macro_lefs] { read_lef $lef }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# CELLS BY THRESHOLD
# Cells are those of the netlist: physical cells without a signal pin (taps, fill, decaps) are left out, and so are
# macros. Utilization counts cells, taps and macros over the core.
set counts {R 0 L 0 SL 0}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match *FILLER* $name] || [string match DECAP* $name]} continue
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} continue
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
  }
  if {!$signal} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
    error "$name is not a kit standard cell"
  }
  dict incr counts $flavor
  incr cells
}
set slvt [expr {100.0 * [dict get $counts SL] / $cells}]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]

# RESULTS
set failures 0
puts [format "%s cells %d: RVT %d, LVT %d, SLVT %d" $level $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
puts [format "%s slvt_share %.1f%% (bar %.1f%%)" $level $slvt $slvt_bar]
if {$slvt > $slvt_bar} {
  puts [format "FAIL %s SLVT share %.1f%% is over %.1f%%" $level $slvt $slvt_bar]
  incr failures
}
if {[dict exists $utilization_bars $level]} {
  set bar [dict get $utilization_bars $level]
  puts [format "%s utilization %.1f%% (bar %.1f%%)" $level $utilization $bar]
  if {$utilization > $bar} {
    puts [format "FAIL %s utilization %.1f%% is over %.1f%%" $level $utilization $bar]
    incr failures
  }
} else {
  puts [format "%s utilization %.1f%% (no bar)" $level $utilization]
}
if {$failures} { exit 1 }
puts "PASS $level cell share"

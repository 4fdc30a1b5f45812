source flow/scripts/common.tcl
read_db $build/3_pdn.odb

# BUMP LATTICE
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set columns [bump_count $width]
set rows [bump_count $height]
set origin_x [bump_origin $width]
set origin_y [bump_origin $height]

# M9 STRAPS
proc m9_straps {net_name} {
  global block
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $straps
}

# SOURCE POINTS
# Each bump feeds the M9 straps of its supply under its footprint, at points 4 um apart along each strap.
set step 4.0
set reach [expr {$bump_size / 2}]
foreach net {VDD VSS} parity {0 1} {
  set straps [m9_straps $net]
  set points {}
  set bumps 0
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$origin_x + $column * $bump_pitch}]
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 != $parity} continue
      set y [expr {$origin_y + $row * $bump_pitch}]
      set fed 0
      foreach strap $straps {
        lassign $strap left bottom right top
        set centre [expr {($left + $right) / 2}]
        if {abs($centre - $x) > $reach} continue
        for {set offset [expr {$step / 2 - $reach}]} {$offset < $reach} {set offset [expr {$offset + $step}]} {
          set point [expr {$y + $offset}]
          if {$point <= $bottom || $point >= $top} continue
          lappend points [format {["M9", %.3f, %.3f]} $centre $point]
          incr fed
        }
      }
      if {!$fed} { error [format "the %s bump at (%.3f, %.3f) covers no M9 strap of its own" $net $x $y] }
      incr bumps
    }
  }
  dict set sources $net $points
  utl::info FLW 20 "$net: $bumps bumps, [llength $points] source points"
}

# TOML FRAGMENT
set handle [open $build/bumps.toml w]
puts $handle "\[power\]"
foreach net {VDD VSS} {
  puts $handle "sources.$net = \["
  puts $handle "  [join [dict get $sources $net] ",\n  "],"
  puts $handle "\]"
}
close $handle

set top_design $::env(TOP_DESIGN)
set instance_name $::env(TILE_INSTANCE)
set out $::env(OUT)
source flow/scripts/kit.tcl
source flow/pea_top/config.tcl
read_db $top_design
set block [ord::get_db_block]

# TILE PLACEMENT
set instance [$block findInst $instance_name]
if {$instance eq "NULL"} { error "$top_design has no instance $instance_name" }
set box [$instance getBBox]
set left [ord::dbu_to_microns [$box xMin]]
set right [ord::dbu_to_microns [$box xMax]]
set bottom [ord::dbu_to_microns [$box yMin]]
set top [ord::dbu_to_microns [$box yMax]]
set orient [$instance getOrient]
if {$orient ni {R0 R180 MX MY}} { error "$instance_name is placed $orient" }
puts [format "%s at %.3f %.3f to %.3f %.3f, %s" $instance_name $left $bottom $right $top $orient]

# M7 STRAPS OVER THE TILE
# Each M7 strap of a supply that crosses the tile from edge to edge feeds every M6 pin of that supply under it.
# Positions are written in the tile's own frame, turned with the instance.
set handle [open $out w]
foreach net {VDD VSS} {
  set count 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} continue
      set x [ord::dbu_to_microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      set low [ord::dbu_to_microns [$wire yMin]]
      set high [ord::dbu_to_microns [$wire yMax]]
      if {$x <= $left || $x >= $right || $low > $bottom || $high < $top} continue
      set width [ord::dbu_to_microns [expr {[$wire xMax] - [$wire xMin]}]]
      set tile_x [expr {$orient in {R0 MX} ? $x - $left : $right - $x}]
      puts $handle [format "%s %.3f %.3f" $net $tile_x $width]
      incr count
    }
  }
  if {!$count} { error "no $net strap on M7 crosses $instance_name" }
  puts "$net: $count M7 straps over $instance_name"
}
close $handle

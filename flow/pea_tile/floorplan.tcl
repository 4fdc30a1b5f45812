# OUTLINE
# The width stays at 66 um or more so that the tile pitch equals the memory strip pitch, and the height takes up
# changes in area. At 304 rows the placed cells (3,040 um2) filled 56% of the core, the clock tree and hold
# repair took that to 61%, and detailed routing of M2 and M3 did not converge (21,700 violations after its first
# pass of 65 minutes). At 329 rows the placed tile fills 52% and the routed one about 56%.
# A ring of two rows and ten sites around the core keeps the edge pins off the rails.
set tile_width 67.0
set tile_height 89.91
set core_margin 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $core_margin $core_margin [expr {$tile_width - $core_margin}] [expr {$tile_height - $core_margin}]]

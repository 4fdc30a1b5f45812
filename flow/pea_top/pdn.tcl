# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID AND MESH
# Rails on M1 and M2 wherever there are rows, M5 and M6 straps outside the tiles and their halo, and an M7, M8
# and M9 mesh over the whole die.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach layer {M5 M6 M7} {
  set strap [dict get $pdn_straps $layer]
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# The M8 and M9 straps of the two supplies lie a quarter of the mesh pitch either side of each bump centre.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set mesh_pitch [expr {round($bump_pitch / $mesh_division * 1000) / 1000.0}]
set mesh_spacing [expr {round(($mesh_pitch / 2 - $mesh_width) * 1000) / 1000.0}]
foreach layer {M8 M9} length [list [$die dy] [$die dx]] start [list [$core yMin] [$core xMin]] {
  set origin [bump_origin [ord::dbu_to_microns $length]]
  set first [expr {$origin - $mesh_pitch / 4 - $mesh_width / 2 - [ord::dbu_to_microns $start]}]
  set offset [expr {fmod($first + 2 * $mesh_pitch, $mesh_pitch)}]
  add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset $offset -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays stand 34 nm apart against the 45 nm that the rules ask.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# The default V8 arrays break the wide-wire cut rules of M8 and M9.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMS
# The M5 straps cross the macros' M4 rails.
define_pdn_grid -macro -name sram -cells $sram_cells -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

# TILES
# The M7 straps cross the tiles' M6 supply pins. The core grid's straps stop tile_pdn_halo short of each tile, so
# that no strap end faces a link pin on M6 or a memory or switch pin on M5 at the tile's edge; the taps already
# keep the rows 2 um away.
define_pdn_grid -macro -name tile -cells pea_tile -voltage_domains CORE -halo [lrepeat 4 $tile_pdn_halo]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.078 0.078}

# The platform gives M8 and M9 no resistance, which stops the grid analysis. These values, from the extraction
# rules, are kept in the database for the later stages.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

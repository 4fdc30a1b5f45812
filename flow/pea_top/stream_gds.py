import glob
import os
import sys

import klayout.db as db

def_path, gds_path, tile_gds = sys.argv[1:4]
platform = os.environ["PLATFORM_DIR"]
tile_views = os.environ.get("TILE_VIEWS", "build/pea_tile/views")

# TECHNOLOGY
# The platform's layer map is used as it stands. Its LEF paths count from the DEF's folder, so the LEF files are
# named here in full, or the signal vias would be lost without an error.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
) + [
    os.path.join(platform, "lef", "fakeram_256x64.lef"),
    os.path.join(platform, "lef", "fakeram7_64x256.lef"),
    os.path.abspath(os.path.join(tile_views, "pea_tile.lef")),
]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# CELL VIEWS
# Standard cells come from the kit's GDS. The kit has no layout of the SRAMs, so their cells stay empty, as the
# platform's own flow leaves them. The tile's GDS replaces its abstract once the tile flow has written it.
merge_tile = os.path.exists(tile_gds)
srams = {"fakeram_256x64", "fakeram7_64x256"}
keep = srams | (set() if merge_tile else {"pea_tile"})
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA") and cell.name not in keep:
        cell.clear()
sources = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
if merge_tile:
    sources.append(tile_gds)
for source in sources:
    layout.read(source)

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top.name).copy_tree(top)

# CHECKS
errors = [f"cell {cell.name} has no layout" for cell in stream.each_cell() if cell.is_empty() and cell.name not in srams]
for error in errors[:20]:
    print("ERROR", error)
if errors:
    sys.exit(f"{len(errors)} errors, no GDS written")
stream.write(gds_path)
print(f"{gds_path}: {stream.cells()} cells")
if not merge_tile:
    print(f"the tile is its LEF abstract: {tile_gds} does not exist yet")

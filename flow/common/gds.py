import os
import re
import sys
import tempfile

import klayout.db as db

design, build = sys.argv[1], sys.argv[2]
blocks = sys.argv[3:]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_views = os.path.join(kit, "libs.ref", "sg13g2_sram")

# DEF WITH ITS LEFS
# The LEFs are the ones that the database was made with, named by absolute path. Pins go on
# drawing and pin datatypes by the kit's layer map, with their labels.
with open(os.path.join(build, "6_final.def")) as handle:
    text = handle.read()
masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", text.split("COMPONENTS", 1)[1].split("END COMPONENTS")[0], re.M))
srams = sorted(name for name in masters if name.startswith("RM_IHPSG13_"))
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram_views, "lef", name + ".lef") for name in srams]
lefs += [os.path.abspath(os.path.join(os.environ["BLOCK_VIEWS"], name + ".lef")) for name in blocks]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.dbu = 0.001
# The level's own vias keep names apart from a block's, whose GDS is merged below.
config.via_cellname_prefix = design + "_VIA_"
layout = db.Layout()
layout.read(os.path.join(build, "6_final.def"), options)

# CELLS FROM THEIR GDS
# The libraries are read first. The cells of the DEF that they already hold, each a LEF
# outline only, are then skipped, and the instances take the library cells.
library_files = [os.path.join(kit, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
library_files += [os.path.join(sram_views, "gds", name + ".gds") for name in srams]
library_files += [os.path.join(os.environ["BLOCK_VIEWS"], "6_final.gds") for name in blocks]
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
merged = db.Layout()
for path in library_files:
    merged.read(path, merge)
with tempfile.TemporaryDirectory() as folder:
    routed = os.path.join(folder, "routed.gds")
    layout.write(routed)
    merged.read(routed, merge)

# CHECKS
# The SRAMs' bit-cell kit holds a few empty cells by design.
top = merged.cell(design)
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
used = set(top.called_cells()) | {top.cell_index()}
for index in used:
    cell = merged.cell(index)
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
for name in masters:
    if merged.cell(name) is None or merged.cell(name).is_empty():
        print(f"error: master {name} has no layout")
        errors += 1
if errors:
    sys.exit(1)

# Only the design's own tree is written: the libraries' unused cells stay behind.
final = db.Layout()
final.dbu = merged.dbu
final.create_cell(design).copy_tree(top)
if len(final.top_cells()) != 1:
    sys.exit("error: more than one top cell")
final.write(os.path.join(build, "6_final.gds"))
print(f"{design}: {len(used)} cells, {len(masters)} masters, written to {build}/6_final.gds")

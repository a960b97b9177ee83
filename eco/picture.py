# ----------------------------------------------------------------------
# picture.py  Layout picture of the ECO with its new cells
# ----------------------------------------------------------------------

import re
import sys

import klayout.db as kdb
import klayout.lay as klay

def_file = globals().get("def_file")
png_file = globals().get("png_file")
lef_files = globals().get("lef_files", "").split()
added_file = globals().get("added_file")
if not def_file or not png_file or not lef_files or not added_file:
    sys.exit("def_file, png_file, added_file and lef_files are needed")

with open(added_file) as stream:
    added = {line.strip() for line in stream if line.strip()}

options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False

# Supply straps go to layers of their own, so that the signal layers show
# signal and clock wires alone.
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 100

# Cells take their LEF outlines, because no GDS is read.
config.macro_resolution_mode = 1
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"

source = kdb.Layout()
source.read(def_file, options)
top = source.top_cell()

# ----------------------------------------------------------------------
# Shapes by kind
# ----------------------------------------------------------------------

# Each kind gets a layer of its own: fill colour, frame colour, stipple.
KINDS = {
    "blockage":   (0x806030, 0xC08040, 2),
    "cell":       (0x5A7FA8, 0x5A7FA8, 0),
    "sequential": (0x60B060, 0x60B060, 0),
    "tap":        (0x505050, 0x505050, 0),
    "macro":      (0xB04040, 0xFF8080, 0),
    "wire":       (0xE0C0FF, 0xE0C0FF, 5),
    "pin":        (0xFFFF40, 0xFFFF40, 0),
    "die":        (0x000000, 0xFFFFFF, 1),
    "added":      (0xFF30FF, 0xFFFFFF, 0),
}

# A new cell is a pixel or less at full view, so it is drawn with a ring
# of this width around it.
MARK = 1.0

picture = kdb.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("picture")
layers = {kind: picture.layer(index + 1, 0) for index, kind in enumerate(KINDS)}

marks = kdb.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("FILLER"):
        continue
    if instance.property(1) in added:
        marks.insert(instance.bbox())
        continue
    if name.startswith("fakeram"):
        kind = "macro"
    elif name.startswith("TAPCELL"):
        kind = "tap"
    elif re.match(r"(SDF|DFF|ICG)", name):
        kind = "sequential"
    else:
        kind = "cell"
    cell.shapes(layers[kind]).insert(instance.bbox())

for index in source.layer_indexes():
    info = source.get_info(index)
    if info.name == "PLACEMENT_BLK":
        cell.shapes(layers["blockage"]).insert(top.shapes(index))
    elif info.name in ("M4.PIN", "M5.PIN"):
        cell.shapes(layers["pin"]).insert(top.shapes(index))

    # Of a routed block only the top signal layer is drawn, thin and
    # stippled, so that the cells and macros stay visible under it. M7
    # carries the clock trunks and the long cross-die wires.
    elif info.name.split(";")[0] == "M7" and "SPECIAL" not in info.name:
        cell.shapes(layers["wire"]).insert(top.shapes(index))
cell.shapes(layers["die"]).insert(top.bbox())
cell.shapes(layers["added"]).insert(marks.sized(int(MARK / source.dbu)).merged())
print(f"picture: {marks.count()} of {len(added)} new cells marked")
if marks.count() != len(added):
    sys.exit("picture: some new cells were not found in the DEF")

# ----------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------

view = klay.LayoutView()
view.show_layout(picture, False)
view.clear_layers()
for kind, (fill, frame, pattern) in KINDS.items():
    node = klay.LayerPropertiesNode()
    node.source = f"{list(KINDS).index(kind) + 1}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    if kind == "wire":
        node.width = 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1600, 1040)

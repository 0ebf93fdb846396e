# ====================================================================
# region_image.py : pictures of the ECO regions with the added cells
# ====================================================================

import json
import sys

import klayout.db as kdb
import klayout.lay as klay

gds_path, patch_path, boxes_path, png_stem = sys.argv[1:]

with open(patch_path) as handle:
    regions = json.load(handle)["regions"]
with open(boxes_path) as handle:
    added = json.load(handle)

view = klay.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()
view.clear_layers()
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# Metal1 alone shows the rows of cells, drawing datatype only
shown_layers = {8: 0x606060}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 0 and info.layer in shown_layers:
        node = klay.LayerPropertiesNode()
        node.source = f"{info.layer}/0@1"
        node.fill_color = shown_layers[info.layer]
        node.frame_color = shown_layers[info.layer]
        node.dither_pattern = 1
        view.insert_layer(view.end_layers(), node)

# Markers for the regions and the added cells, on layers the kit leaves free
markers = {"region": (kdb.LayerInfo(1001, 0), 0xffffff, 1), "added": (kdb.LayerInfo(1002, 0), 0xff2020, 0)}
for name, (info, color, pattern) in markers.items():
    index = layout.layer(info)
    node = klay.LayerPropertiesNode()
    node.source = f"{info.layer}/0@1"
    node.fill_color = color
    node.frame_color = color
    node.width = 2
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
    markers[name] = index

dbu = layout.dbu
for box in regions.values():
    top.shapes(markers["region"]).insert(kdb.DBox(*box).to_itype(dbu))
for box in added.values():
    top.shapes(markers["added"]).insert(kdb.DBox(*box).to_itype(dbu))

if not added:
    sys.exit("region_image: no added cells")

# One picture a lane, the region with a margin round it
for lane, box in sorted(regions.items()):
    margin = 20.0
    view.zoom_box(kdb.DBox(box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
    path = f"{png_stem}_lane{lane}.png"
    view.save_image(path, 1600, 900)
    print(f"region_image: {path}")

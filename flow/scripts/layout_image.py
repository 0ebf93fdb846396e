# ====================================================================
# layout_image.py : picture of the routed GDS
# ====================================================================

import sys

import klayout.db as kdb
import klayout.lay as klay

gds_path, png_path = sys.argv[1:]

# Routing layers by GDS number, drawing datatype only
shown_layers = {
    10: 0xd0a020,   # Metal2
    30: 0x40a0ff,   # Metal3
    50: 0x60d060,   # Metal4
    67: 0xff6060,   # Metal5
    126: 0xb070ff,  # TopMetal1
}

view = klay.LayoutView()
view.load_layout(gds_path, True)
view.max_hier()
view.clear_layers()

layout = view.cellview(0).layout()
found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 0 or info.layer not in shown_layers:
        continue
    properties = klay.LayerPropertiesNode()
    properties.source = f"{info.layer}/0@1"
    properties.fill_color = shown_layers[info.layer]
    properties.frame_color = shown_layers[info.layer]
    properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
    found += 1
if found < len(shown_layers):
    sys.exit(f"layout_image: {found} of {len(shown_layers)} routing layers in {gds_path}")

view.zoom_fit()
view.save_image(png_path, 1600, 1070)
print(f"layout_image: {png_path}")

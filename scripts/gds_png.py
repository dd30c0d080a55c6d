# ======================================================================
# gds_png.py : small PNG picture of a streamed layout
# ======================================================================
# Usage: klayout -zz -r scripts/gds_png.py -rd gds=BLOCK.gds -rd png=OUT.png
#          [-rd width=800]
# Draws the routing layers M2 to M7 of the ASAP7 layer map (GDS layers
# 20 to 70), each in its own opaque colour over a white ground, so that
# each layer covers the ones below it (M2 blue, M3 green, M4 orange, M5
# purple, M6 cyan, M7 red). It stops with an error if the layout has none
# of them.

import klayout.db as db
import klayout.lay as lay

LAYERS = [  # name, GDS layer, colour
    ("M2", 20, 0x4060d0), ("M3", 30, 0x40a040), ("M4", 40, 0xd08020),
    ("M5", 50, 0xb040b0), ("M6", 60, 0x40b0b0), ("M7", 70, 0xc04040),
]

try:
    pixels = int(width)
except NameError:
    pixels = 800

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("cell-box-text-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
view.max_hier()

view.clear_layers()
present = {(info.layer, info.datatype) for info in layout.layer_infos()}
drawn = 0
for name, number, colour in LAYERS:
    if (number, 0) not in present:
        continue
    props = lay.LayerProperties()
    props.source = f"{number}/0@{index + 1}"
    props.name = name
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = 0
    props.width = 0
    props.transparent = False
    view.insert_layer(view.end_layers(), props)
    drawn += 1
if drawn == 0:
    raise RuntimeError(f"gds_png: no routing layer M2 to M7 in {gds}")

box = view.cellview(index).cell.dbbox()
height = max(1, int(pixels * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png, pixels, height)
print(f"gds_png: {png} ({pixels} x {height}, {drawn} layers)")

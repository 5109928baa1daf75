# draws the rectangles that scripts/layout_picture.tcl wrote into a small PNG
import sys

import klayout.db as db
import klayout.lay as lay

csv_path, png_path = sys.argv[1], sys.argv[2]

colors = {
    "die": 0x000000,
    "keepout": 0xff0000,
    "macro": 0x606060,
    "u_lane": 0x1f77b4,
    "u_pair": 0x17becf,
    "u_class": 0x2ca02c,
    "u_asm": 0xbcbd22,
    "u_queue": 0xff7f0e,
    "u_retire": 0xd62728,
    "u_outq": 0x9467bd,
    "u_regs": 0x8c564b,
    "u_apb": 0x8c564b,
    "other": 0xb0b0b0,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for index, name in enumerate(colors):
    layers[name] = layout.layer(index + 1, 0, name)

with open(csv_path) as handle:
    for line in handle:
        fields = line.strip().split(",")
        group = fields[0] if fields[0] in colors else "other"
        x1, y1, x2, y2 = (float(value) for value in fields[1:5])
        top.shapes(layers[group]).insert(db.DBox(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout_from = None
index = view.show_layout(layout, False)
view.max_hier()
for name, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colors).index(name) + 1}/0@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name in ("die", "keepout") else 0
    if name == "die":
        properties.dither_pattern = 1
        properties.fill_color = 0xffffff
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_path, 720, 480)

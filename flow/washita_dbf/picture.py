"""Layout picture of the top from the outline dump of picture.tcl."""

import sys

import klayout.db as db
import klayout.lay as lay

dump, png = sys.argv[1], sys.argv[2]
supply = len(sys.argv) > 3 and sys.argv[3] == "supply"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("washita_dbf")
layers = {}
colors = {}
palette = [0x3b7dd8, 0xe07b39, 0x4caf50, 0xc2185b, 0x8e24aa, 0x00897b, 0xf9a825, 0x6d4c41, 0x546e7a, 0xd81b60]


def layer(name, color):
    if name not in layers:
        layers[name] = (layout.layer(len(layers) + 1, 0, name), len(layers) + 1)
        colors[name] = color
    return layers[name][0]


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return db.DBox(x0, y0, x1, y1)


groups = []
for line in open(dump):
    kind, *rest = line.split()
    if kind == "die":
        top.shapes(layer("die", 0x202020)).insert(box(rest))
    elif kind == "block":
        top.shapes(layer("block", 0x9e9e9e)).insert(box(rest[1:]))
    elif kind == "cell":
        if rest[0] not in groups:
            groups.append(rest[0])
        color = palette[groups.index(rest[0]) % len(palette)]
        top.shapes(layer("cell " + rest[0], color)).insert(box(rest[1:]))
    elif kind == "pin":
        top.shapes(layer("pin", 0xd50000)).insert(box(rest).enlarged(0.4, 0.4))
    elif kind == "region":
        top.shapes(layer("region", 0x000000)).insert(box(rest[1:]))
    elif kind == "strap" and supply and rest[0] == "M9":
        net_color = 0xc62828 if rest[1] == "VDD" else 0x1565c0
        top.shapes(layer(rest[0] + " " + rest[1], net_color)).insert(box(rest[2:]))

view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("washita_dbf").cell_index(), index)
for name, (_, number) in layers.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = colors[name]
    props.frame_color = colors[name]
    props.dither_pattern = 1 if name in ("die", "region") else 0
    if name == "block":
        props.dither_pattern = 2
    if name.startswith("M"):
        props.dither_pattern = 5
        props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.max_hier()
view.save_image(png, 1500, 1000)

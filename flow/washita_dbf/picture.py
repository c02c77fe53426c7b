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

# top units, in legend order
UNITS = {
    "u_elem_input": ("element input", 0xf9a825),
    "u_band_library": ("band library", 0x8e24aa),
    "u_band_switch": ("band switch", 0x6d4c41),
    "u_beam_synth": ("beam synthesis", 0x3b7dd8),
    "u_ahb_bridge": ("AHB bridge", 0x00897b),
    "u_bridge_core": ("AHB bridge", 0x00897b),
    "u_tap": ("TAP", 0xc2185b),
    "u_bist_control": ("BIST control", 0xe07b39),
    "top": ("clock tree, scan, repair", 0x78909c),
}
OTHER = ("other top logic", 0x4caf50)
MEMORY_LABELS = {
    "u_band_library/u_library_0": "library 0",
    "u_band_library/u_library_1": "library 1",
    "u_beam_synth/u_history/g_macro\\[0\\].u_history": "history 0",
    "u_beam_synth/u_history/g_macro\\[1\\].u_history": "history 1",
}


def layer(name, color):
    if name not in layers:
        layers[name] = (layout.layer(len(layers) + 1, 0, name), len(layers) + 1)
        colors[name] = color
    return layers[name][0]


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return db.DBox(x0, y0, x1, y1)


def label(text, x, y, size, halign=db.HAlign.HAlignCenter):
    shape = db.DText(text, db.DTrans(db.DVector(x, y)))
    shape.size = size
    shape.halign = halign
    shape.valign = db.VAlign.VAlignCenter
    top.shapes(layer("label", 0x000000)).insert(shape)


def placed(outline, orient, inner, die):
    """A box of the partition's own coordinates, placed in its outline with its orientation."""
    x0, y0 = inner.left - die.left, inner.bottom - die.bottom
    x1, y1 = inner.right - die.left, inner.top - die.bottom
    if orient in ("MY", "R180"):
        x0, x1 = die.width() - x1, die.width() - x0
    if orient in ("MX", "R180"):
        y0, y1 = die.height() - y1, die.height() - y0
    return db.DBox(outline.left + x0, outline.bottom + y0, outline.left + x1, outline.bottom + y1)


die = None
partition_die = None
partition_macros = []
blocks = []
units_seen = []
for line in open(dump):
    kind, *rest = line.split()
    if kind == "die":
        die = box(rest)
        top.shapes(layer("die", 0x202020)).insert(die)
    elif kind == "block":
        name, master, orient = rest[0], rest[1], rest[2]
        blocks.append((name, master, orient, box(rest[3:])))
    elif kind == "partition_die":
        partition_die = box(rest)
    elif kind == "partition_macro":
        partition_macros.append(box(rest[1:]))
    elif kind == "cell":
        name, color = UNITS.get(rest[0], OTHER)
        if name not in units_seen:
            units_seen.append(name)
        top.shapes(layer("cell " + name, color)).insert(box(rest[1:]))
    elif kind == "pin":
        top.shapes(layer("pin", 0xd50000)).insert(box(rest).enlarged(0.4, 0.4))
    elif kind == "region":
        top.shapes(layer("region", 0x000000)).insert(box(rest[1:]))
    elif kind == "strap" and supply and rest[0] == "M9":
        net_color = 0xc62828 if rest[1] == "VDD" else 0x1565c0
        top.shapes(layer(rest[0] + " " + rest[1], net_color)).insert(box(rest[2:]))

# partitions with their memories, the top's memories
layer("partition", 0xbdbdbd)
layer("memory", 0x616161)
for name, master, orient, outline in blocks:
    if master == "dbf_partition":
        top.shapes(layer("partition", 0xbdbdbd)).insert(outline)
        if partition_die is not None:
            for macro in partition_macros:
                top.shapes(layer("memory", 0x616161)).insert(placed(outline, orient, macro, partition_die))
        label(f"{name} ({orient})", outline.center().x, outline.center().y, 7)
    else:
        top.shapes(layer("memory", 0x616161)).insert(outline)
        label(MEMORY_LABELS.get(name, name), outline.center().x, outline.center().y, 3)

# legend below the die
if die is not None:
    entries = [("dbf_partition", 0xbdbdbd), ("memory", 0x616161)]
    entries += [(name, color) for name, color in list(UNITS.values()) + [OTHER] if name in units_seen]
    entries = list(dict.fromkeys(entries))
    columns = 4
    width = die.width() / columns
    for index, (name, color) in enumerate(entries):
        x = die.left + (index % columns) * width
        y = die.bottom - 10 - 9 * (index // columns)
        top.shapes(layer("legend " + name, color)).insert(db.DBox(x, y - 3, x + 6, y + 3))
        label(name, x + 9, y, 5, db.HAlign.HAlignLeft)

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
    if name in ("partition", "legend dbf_partition"):
        props.dither_pattern = 2
        props.frame_color = 0x424242
    if name in ("memory", "legend memory"):
        props.dither_pattern = 3
        props.frame_color = 0x212121
    if name.startswith("M"):
        props.dither_pattern = 5
        props.transparent = True
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "0")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.max_hier()
view.save_image(png, 1500, 1150)

"""Layout picture of a block: outline, macros, supply straps, pins, and the
standard cells coloured by the top-level unit that they belong to.

    openroad -python -exit layout_image.py dump BLOCK.odb SHAPES.json
    $PYTHON_EXE layout_image.py draw SHAPES.json PICTURE.png
"""

import json
import sys


def dump(odb_path, json_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    scale = 1.0 / block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() * scale, rect.yMin() * scale, rect.xMax() * scale, rect.yMax() * scale]

    shapes = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
              "macros": [], "cells": [], "straps": [], "pins": []}
    for inst in block.getInsts():
        if not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"):
            continue
        master = inst.getMaster()
        if master.isBlock():
            shapes["macros"].append([inst.getName(), master.getName(), inst.getOrient()] + box(inst.getBBox()))
        else:
            unit = inst.getName().split(".")[0] if "." in inst.getName() else ""
            kind = "tap" if master.getType().startswith("CORE_WELLTAP") or master.getName().startswith("TAPCELL") else unit
            shapes["cells"].append([kind] + box(inst.getBBox()))
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                if layer in ("M5", "M6"):
                    shapes["straps"].append([layer, net.getName()] + box(wire))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for pin_box in bpin.getBoxes():
                shapes["pins"].append([bterm.getName()] + box(pin_box))
    with open(json_path, "w") as out:
        json.dump(shapes, out)


def draw(json_path, png_path):
    import klayout.db as kdb
    import klayout.lay as lay

    shapes = json.load(open(json_path))
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    layers = {}

    def layer(name, number):
        if name not in layers:
            layers[name] = (layout.layer(number, 0, name), number)
        return layers[name][0]

    def rect(name, number, coords):
        top.shapes(layer(name, number)).insert(kdb.DBox(*coords))

    rect("die", 1, shapes["die"])
    rect("core", 2, shapes["core"])
    units = sorted({cell[0] for cell in shapes["cells"] if cell[0] not in ("", "tap")})
    for cell in shapes["cells"]:
        kind = cell[0]
        if kind == "tap":
            rect("taps", 3, cell[1:])
        elif kind:
            rect("unit " + kind, 100 + units.index(kind), cell[1:])
        else:
            rect("cells", 4, cell[1:])
    for strap in shapes["straps"]:
        rect(strap[0] + " " + strap[1], 10 + ("M5", "M6").index(strap[0]) * 2 + (strap[1] == "VSS"), strap[2:])
    for name, master, orient, *coords in shapes["macros"]:
        rect("macros", 5, coords)
        parts = name.replace("\\", "").split(".")
        label = f"{'.'.join(parts[-3:-1] if parts[-1] == 'u_macro' else parts[-1:])} {orient}"
        top.shapes(layer("labels", 6)).insert(kdb.DText(label, kdb.DTrans(coords[0] + 0.5, coords[3] - 2.0)))
    for name, *coords in shapes["pins"]:
        x0, y0, x1, y1 = coords
        rect("pins", 7, [x0 - 0.3, y0 - 0.3, x1 + 0.3, y1 + 0.3])

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("text-font", "1")
    view.set_config("default-text-size", "1.6")
    view.show_layout(layout, False)
    view.clear_layers()
    palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22, 0x7f7f7f]
    styles = {"die": (0x000000, False), "core": (0x999999, False), "taps": (0x444444, True), "cells": (0xaaaaaa, True),
              "M5 VDD": (0xe0a0a0, True), "M5 VSS": (0xa0a0e0, True), "M6 VDD": (0xf0c0c0, True),
              "M6 VSS": (0xc0c0f0, True), "macros": (0x555555, True), "labels": (0x000000, False), "pins": (0xd00000, True)}
    order = ["M6 VDD", "M6 VSS", "M5 VDD", "M5 VSS", "cells", "taps"] + ["unit " + u for u in units] + ["macros", "labels", "pins", "core", "die"]
    for name in order:
        if name not in layers:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{layers[name][1]}/0"
        props.name = name
        if name.startswith("unit "):
            color, filled = palette[units.index(name[5:]) % len(palette)], True
        else:
            color, filled = styles[name]
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0 if filled else 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 800, 690)
    if units:
        print("units:", ", ".join(f"{u}=#{palette[i % len(palette)]:06x}" for i, u in enumerate(units)))


if sys.argv[1] == "dump":
    dump(sys.argv[2], sys.argv[3])
else:
    draw(sys.argv[2], sys.argv[3])

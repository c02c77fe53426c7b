"""Supply via pads over the partition's memories lie on the memories' pins.

    python memory_vias.py PARTITION.gds PINS.txt

PINS.txt comes from memory_pins.tcl. Every M4 shape of a grid via cell that lies
over a memory must sit inside one of that memory's M4 supply pin shapes.
The top's drc sees the memories inside the partition as empty cells, so it
reads these pads as lone M4 shapes; this check stands in for that item.
"""

import sys

import klayout.db as db

M4 = (40, 0)


def main():
    gds, pins_file = sys.argv[1:3]
    pins = {}
    for line in open(pins_file):
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"memory_vias.py: unparsed line in {pins_file}: {line.strip()}")
        inst, _, layer = fields[:3]
        box = db.DBox(*map(float, fields[3:]))
        if layer == "M4":
            pins.setdefault(inst, []).append(box.enlarged(0.0005, 0.0005))
    if not pins:
        sys.exit(f"memory_vias.py: no M4 supply pins in {pins_file}")
    footprints = {}
    for inst, boxes in pins.items():
        outline = db.DBox()
        for box in boxes:
            outline += box
        footprints[inst] = outline

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    layer = layout.find_layer(*M4)
    if layer is None:
        sys.exit(f"memory_vias.py: no M4 layer in {gds}")
    pads = covered = 0
    bad = []
    shapes = top.begin_shapes_rec(layer)
    while not shapes.at_end():
        cell = layout.cell(shapes.cell_index()).name
        # the grid's vias; the router's are VIA_VIA..
        if cell.startswith("VIA_via"):
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            for inst, outline in footprints.items():
                if outline.contains(box.center()):
                    pads += 1
                    if any(pin.contains(box.p1) and pin.contains(box.p2) for pin in pins[inst]):
                        covered += 1
                    else:
                        bad.append(f"{cell} {box} over {inst}")
                    break
        shapes.next()
    if not pads:
        sys.exit("memory_vias.py: no via pad over a memory, nothing checked")
    print(f"{covered} of {pads} via M4 pads over the memories lie inside a memory supply pin")
    for line in bad[:5]:
        print(f"  outside: {line}")
    print("MEMORY VIAS PASS" if not bad else "MEMORY VIAS FAIL")
    sys.exit(1 if bad else 0)


main()

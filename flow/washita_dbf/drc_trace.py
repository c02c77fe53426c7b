"""Trace the top's M4.W.3 drc markers to the supply via pads over the memories.

    openroad -python -no_init -no_splash -exit drc_trace.py VIOLATIONS TOP.odb PARTITION.odb TOP.gds
"""

import argparse
import collections
import os
import sys

import klayout.db as kdb
import odb

RULE = "M4.W.3"
LAYER = "M4"
GDS_LAYER = (40, 0)
PARTITION = "dbf_partition"
EXPECTED = "supply via pad on a memory supply pin"
# rotation and mirror about the x axis, as klayout writes them
ORIENTS = {"R0": (0, False), "MX": (0, True), "MY": (2, True), "R180": (2, False)}


def fail(message):
    sys.exit(f"drc_trace.py: {message}")


def read_markers(path):
    markers = []
    others = collections.Counter()
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"unparsed line {number} in {path}: {line.strip()}")
            try:
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in fields[1:])
            except ValueError:
                fail(f"unparsed line {number} in {path}: {line.strip()}")
            if fields[0] == RULE:
                markers.append((number, kdb.Edge(x0, y0, x1, y1)))
            else:
                others[fields[0]] += 1
    return markers, others


def read_block(path):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    if block.getDbUnitsPerMicron() != 1000:
        fail(f"{path} has {block.getDbUnitsPerMicron()} units a micron, not 1000")
    return block


def placement(inst):
    orient = inst.getOrient()
    if orient not in ORIENTS:
        fail(f"{inst.getName()} is placed {orient}")
    x, y = inst.getTransform().getOffset()
    return kdb.Trans(*ORIENTS[orient], x, y)


def box(shape):
    return kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def side_key(edge):
    return (edge.p1.x, min(edge.p1.y, edge.p2.y), edge.p1.x, max(edge.p1.y, edge.p2.y))


def box_sides(item):
    return [(item.left, item.bottom, item.left, item.top), (item.right, item.bottom, item.right, item.top)]


class Level:
    """Memories, supply pins and grid via pads of one level, in its own coordinates."""

    def __init__(self, name, block):
        self.memories = []
        for inst in block.getInsts():
            master = inst.getMaster()
            if not master.isBlock() or master.getName() == PARTITION:
                continue
            trans = placement(inst)
            pins = []
            for iterm in inst.getITerms():
                mterm = iterm.getMTerm()
                if mterm.getSigType() not in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet().getName() if iterm.getNet() else None
                for mpin in mterm.getMPins():
                    for shape in mpin.getGeometry():
                        if shape.getTechLayer() and shape.getTechLayer().getName() == LAYER:
                            pins.append((net, trans * box(shape)))
            if not pins:
                fail(f"{inst.getName()} ({master.getName()}) has no {LAYER} supply pin in {name}")
            self.memories.append((inst.getName(), master.getName(), box(inst.getBBox()), pins))
        if not self.memories:
            fail(f"no memory in {name}")

        # Grid via pads on the supply nets
        self.pads = collections.defaultdict(list)
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        continue
                    via = wire.getBlockVia() or wire.getTechVia()
                    x, y = wire.getViaXY()
                    for shape in via.getBoxes():
                        if shape.getTechLayer() and shape.getTechLayer().getName() == LAYER:
                            pad = box(shape).moved(x, y)
                            for key in box_sides(pad):
                                self.pads[key].append((net.getName(), pad))
        if not self.pads:
            fail(f"no {LAYER} supply via pad in {name}")

    def memory_at(self, point):
        for name, master, outline, pins in self.memories:
            if outline.contains(point):
                return name, master, pins
        return None, None, None


def drawn_sides(layout, cell, skip=None):
    """Vertical sides of every M4 polygon under a cell, in nanometres."""
    layer = layout.find_layer(*GDS_LAYER)
    if layer is None:
        fail(f"no M4 layer {GDS_LAYER} in the GDS")
    sides = set()
    shapes = cell.begin_shapes_rec(layer)
    if skip is not None:
        shapes.unselect_cells([skip])
    scale = kdb.CplxTrans(layout.dbu * 1000)
    while not shapes.at_end():
        polygon = shapes.shape().polygon
        if polygon is not None:
            for edge in polygon.transformed(shapes.trans()).each_edge():
                edge = edge.transformed(scale)
                if edge.dx() == 0:
                    sides.add(side_key(kdb.Edge(round(edge.x1), round(edge.y1), round(edge.x2), round(edge.y2))))
        shapes.next()
    return sides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("violations")
    parser.add_argument("top_db")
    parser.add_argument("partition_db")
    parser.add_argument("gds")
    args = parser.parse_args()

    for path in (args.violations, args.gds):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    markers, others = read_markers(args.violations)
    if not markers:
        fail(f"no {RULE} marker in {args.violations}")

    # Databases
    top_block = read_block(args.top_db)
    partition_block = read_block(args.partition_db)
    partitions = {}
    for inst in top_block.getInsts():
        if inst.getMaster().getName() == PARTITION:
            partitions[inst.getName()] = (placement(inst), box(inst.getBBox()))
    if not partitions:
        fail(f"no {PARTITION} instance in {args.top_db}")
    top = Level("the top", top_block)
    partition = Level(PARTITION, partition_block)

    # The GDS that drc read must place the partition as the database does
    layout = kdb.Layout()
    layout.read(args.gds)
    top_cell = layout.cell(top_block.getName())
    partition_cell = layout.cell(PARTITION)
    if top_cell is None or partition_cell is None:
        fail(f"no cell {top_block.getName()} or {PARTITION} in {args.gds}")
    placed = sorted(str(kdb.Trans(inst.dcplx_trans.rot(), inst.dcplx_trans.is_mirror(),
                                  round(inst.dcplx_trans.disp.x * 1000), round(inst.dcplx_trans.disp.y * 1000)))
                    for inst in top_cell.each_inst() if inst.cell_index == partition_cell.cell_index())
    if placed != sorted(str(trans) for trans, _ in partitions.values()):
        fail(f"{PARTITION} placed {placed} in the GDS, unlike {args.top_db}")
    drawn = {PARTITION: drawn_sides(layout, partition_cell),
             "the top": drawn_sides(layout, top_cell, partition_cell.cell_index())}

    # Classify every marker
    by_place = collections.Counter()
    by_class = collections.Counter()
    pads_seen = collections.defaultdict(collections.Counter)
    odd = []
    for number, edge in markers:
        middle = edge.bbox().center()
        where, level, trans = "top", top, kdb.Trans()
        for name, (placed_trans, outline) in partitions.items():
            if outline.contains(middle):
                where, level, trans = name, partition, placed_trans
                break
        local = edge.transformed(trans.inverted())
        memory, master, pins = level.memory_at(local.bbox().center())
        key = side_key(local)
        if local.dx() != 0:
            kind = "not a vertical edge"
        elif key not in drawn[PARTITION if level is partition else "the top"]:
            kind = "on no drawn M4 side"
        elif key not in level.pads:
            kind = "M4 shape other than a supply via pad"
        elif memory is None:
            kind = "supply via pad outside the memories"
        else:
            kind = "supply via pad on no memory supply pin"
            for net, pad in level.pads[key]:
                if any(pin_net == net and pad.inside(pin) for pin_net, pin in pins):
                    kind = EXPECTED
                    pads_seen[(where, memory, master)][(pad.left, pad.bottom)] += 1
                    break
        by_place[(where, master or "no memory")] += 1
        by_class[kind] += 1
        if kind != EXPECTED:
            odd.append(f"line {number}: {RULE} {edge.x1 / 1000:.3f} {edge.y1 / 1000:.3f} {edge.x2 / 1000:.3f} "
                       f"{edge.y2 / 1000:.3f} in {where} at ({local.x1 / 1000:.3f}, {local.y1 / 1000:.3f}) "
                       f"over {memory or 'no memory'}: {kind}")

    # Report
    print(f"{len(markers)} {RULE} markers in {args.violations}")
    places = list(partitions) + ["top"]
    types = sorted({master for _, master, _, _ in partition.memories + top.memories}) + ["no memory"]
    width = max(len(name) for name in types)
    print("\nmarkers by place and memory type")
    print(f"  {'':{width}}" + "".join(f" {place:>8}" for place in places) + f" {'total':>8}")
    for master in types:
        counts = [by_place[(place, master)] for place in places]
        print(f"  {master:{width}}" + "".join(f" {count:8d}" for count in counts) + f" {sum(counts):8d}")
    totals = [sum(by_place[(place, master)] for master in types) for place in places]
    print(f"  {'total':{width}}" + "".join(f" {count:8d}" for count in totals) + f" {sum(totals):8d}")

    print("\nsupply via pads traced, by memory")
    print(f"  {'':8} {'memory':44} {'type':18} {'pads':>5} {'markers':>7}")
    for (where, memory, master), pads in sorted(pads_seen.items()):
        print(f"  {where:8} {memory:44} {master:18} {len(pads):5d} {sum(pads.values()):7d}")
    sides = collections.Counter(count for pads in pads_seen.values() for count in pads.values())
    flagged = {1: "one side", 2: "both sides"}
    print(f"  {sum(sides.values())} pads: " + ", ".join(f"{sides[count]} with {flagged.get(count, f'{count} markers')}"
                                                      for count in sorted(sides, reverse=True)))

    print("\nmarkers by class")
    for kind, count in by_class.most_common():
        print(f"  {kind:44} {count:6d}")
    if others:
        print(f"\nnot traced: {sum(others.values())} markers of {len(others)} other rules")
        for rule, count in sorted(others.items()):
            print(f"  {rule:20} {count:7d}")
    if odd:
        print(f"\nmarkers of another class ({len(odd)})")
        for line in odd:
            print(f"  {line}")
    print("DRC TRACE PASS" if not odd else "DRC TRACE FAIL")
    sys.exit(1 if odd else 0)


main()

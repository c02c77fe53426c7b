"""Hold the partition's database and flow settings to its floorplan and scan targets.

    openroad -python -exit check_floorplan.py CONFIG.mk DATABASE.odb STAGE

STAGE is floorplan, placed (global placement or later) or routed. Prints one
line a check and exits non-zero on any failure.
"""

import math
import re
import sys

import odb

# Targets of the partition
ASPECT = 1.2
ROUTED_UTILIZATION = 54.0
UTILIZATION_BAND = 2.0
TOP_LAYER = "M6"
PIN_PITCH = 0.048
PIN_OFFSET = 0.012
SLVT_SHARE = 28.0
CHAINS = 8
CHAIN_FLOPS = 1000
CHAIN_BALANCE = 5.0
MACRO_ORIENTS = ("R0", "MY")
MACRO_FACING_UM = 8.0
PIN_GROUPS = [
    ("east, south half", "east", "low", r"core_clk|rst_n|sum_.*|wt_.*"),
    ("north, west half", "north", "low", r"elem_.*"),
    ("south", "south", "any", r"bist_.*|test_mode|scan_.*"),
]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

failures = []


def report(ok, name, text):
    print(("pass  " if ok else "FAIL  ") + f"{name:<22} {text}")
    if not ok:
        failures.append(name)


def settings(path):
    """export NAME = VALUE lines of a config.mk"""
    found = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def on_track(value):
    steps = (value - PIN_OFFSET) / PIN_PITCH
    return abs(steps - round(steps)) < 1e-3


def through_buffers(net):
    """The net that drives this one through any chain of buffers and lockup latches"""
    for _ in range(50):
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if not drivers or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB", "DLL")):
            return net
        buffer = drivers[0].getInst()
        net = next(it.getNet() for it in buffer.getITerms() if it.isInputSignal() and it.getMTerm().getName() in ("A", "D"))
    return net


def main():
    config_path, database_path, stage = sys.argv[1:4]
    config = settings(config_path)
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    um = 1.0 / block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    width, height = die.dx() * um, die.dy() * um

    # Outline
    aspect = width / height
    report(abs(aspect / ASPECT - 1) < 0.005, "outline", f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1 (target {ASPECT}:1)")
    report(on_track(width - PIN_OFFSET) and on_track(height - PIN_OFFSET), "mirror tracks",
           "both sides are 0.024 um over a multiple of 0.048 um" if on_track(width - PIN_OFFSET) and on_track(height - PIN_OFFSET)
           else f"sides {width:.3f} and {height:.3f} put mirrored pins off track")

    # Routing layers
    top_index = LAYERS.index(TOP_LAYER)
    set_top = config.get("MAX_ROUTING_LAYER", "")
    report(set_top == TOP_LAYER, "routing layer setting", f"MAX_ROUTING_LAYER = {set_top or 'unset'} (target {TOP_LAYER})")
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer().getName() if not wire.isVia() else None
                if layer and LAYERS.index(layer) > top_index:
                    high.add(f"{net.getName()} {layer}")
        wire = net.getWire()
        if wire:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                kind = decoder.next()
                if kind == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer and layer.getName() in LAYERS and LAYERS.index(layer.getName()) > top_index:
                    high.add(f"{net.getName()} {layer.getName()}")
    report(not high, "no metal above M6", "none" if not high else f"{len(high)} nets, e.g. {sorted(high)[:3]}")

    # Pins: supply on M6, signals on M4 (east) and M5 (north, south), on track, by interface
    supply_layers, misplaced, off_track = set(), [], []
    unmatched = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    supply_layers.add(layer)
                    continue
                x = (box.xMin() + box.xMax()) / 2 * um
                y = (box.yMin() + box.yMax()) / 2 * um
                edge = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                        else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
                along = y if edge in ("east", "west") else x
                expected_layer = "M4" if edge in ("east", "west") else "M5"
                if layer != expected_layer or not on_track(along):
                    off_track.append(f"{name} {layer} {along:.3f}")
                group = next((g for g in PIN_GROUPS if re.fullmatch(g[3], re.sub(r"\[\d+\]$", "", name))), None)
                if group is None:
                    unmatched.append(name)
                    continue
                label, side, end, _ = group
                span = height if side in ("east", "west") else width
                if edge != side or (end == "low" and along > span / 2):
                    misplaced.append(f"{name} on the {edge} edge at {along:.1f} um (target {label})")
    report(supply_layers == {TOP_LAYER}, "supply pins", f"on {', '.join(sorted(supply_layers)) or 'nothing'} (target {TOP_LAYER})")
    report(not off_track, "pin tracks", "every pin on an M4 or M5 track" if not off_track else f"{len(off_track)} off, e.g. {off_track[:3]}")
    report(not misplaced and not unmatched, "pin sides",
           "every interface on its edge" if not misplaced and not unmatched
           else f"{len(misplaced)} misplaced, e.g. {misplaced[:2]}; no interface for {unmatched[:3]}")

    # Macros: orientation, pins facing the logic, on the M4 tracks
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    bad_orient, bad_facing, bad_grid = [], [], []
    for inst in macros:
        box = inst.getBBox()
        orient = inst.getOrient()
        if orient not in MACRO_ORIENTS:
            bad_orient.append(f"{inst.getName()} {orient}")
            continue
        # All pins are on the master's left edge: west in R0, east in MY
        if orient == "R0":
            room = (box.xMin() - core.xMin()) * um
        else:
            room = (core.xMax() - box.xMax()) * um
        if room < MACRO_FACING_UM:
            bad_facing.append(f"{inst.getName()} has {room:.1f} um in front of its pins")
        if not on_track(box.yMin() * um + PIN_OFFSET):
            bad_grid.append(inst.getName())
    report(len(macros) == 6, "macro count", f"{len(macros)} macros (target 6)")
    report(not bad_orient, "macro orientation", "R0 or MY" if not bad_orient else ", ".join(bad_orient))
    report(not bad_facing, "macro pins face logic", f"at least {MACRO_FACING_UM} um of rows in front of every macro's pins" if not bad_facing else "; ".join(bad_facing))
    report(not bad_grid, "macro pin tracks", "macro pins on M4 tracks" if not bad_grid else ", ".join(bad_grid))

    # Keep-outs: rows stay the halo away from every macro, and so do legal cells
    halo_x = float(config.get("MACRO_ROWS_HALO_X", "0")) / um
    halo_y = float(config.get("MACRO_ROWS_HALO_Y", "0")) / um
    intrusions = []
    for inst in macros:
        box = inst.getBBox()
        keep = (box.xMin() - halo_x + 1, box.yMin() - halo_y + 1, box.xMax() + halo_x - 1, box.yMax() + halo_y - 1)
        for row in block.getRows():
            r = row.getBBox()
            if r.xMin() < keep[2] and keep[0] < r.xMax() and r.yMin() < keep[3] and keep[1] < r.yMax():
                intrusions.append(f"row {row.getName()} near {inst.getName()}")
                break
    report(halo_x > 0 and halo_y > 0 and not intrusions, "macro keep-outs",
           f"no row within {halo_x * um:.2f} x {halo_y * um:.2f} um of a macro" if not intrusions else "; ".join(intrusions[:3]))

    # Utilization: cells, taps and macros over the core
    cell_area = 0
    cells, slvt, flops, plain = 0, 0, [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() * um * um
        kind = master.getType()
        if kind in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        cell_area += area
        if master.isBlock() or kind == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
            continue
        cells += 1
        if master.getName().endswith("_SL"):
            slvt += 1
        if master.getName().startswith("SDFH"):
            flops.append(inst)
        elif re.match(r"(DFF|SDFL)", master.getName()):
            plain.append(inst.getName())
    core_area = core.dx() * core.dy() * um * um
    utilization = 100 * cell_area / core_area
    if stage == "routed":
        ok = abs(utilization - ROUTED_UTILIZATION) <= UTILIZATION_BAND
        target = f"{ROUTED_UTILIZATION} +- {UTILIZATION_BAND}%"
    elif stage == "placed":
        ok = utilization <= ROUTED_UTILIZATION
        target = f"at most {ROUTED_UTILIZATION}% before the tree and repair"
    else:
        ok, target = True, "judged from placement on"
    report(ok, "utilization", f"{utilization:.1f}% of {core_area:.0f} um2 ({target})")
    if stage != "floorplan":
        share = 100.0 * slvt / max(cells, 1)
        report(share <= SLVT_SHARE, "SLVT share", f"{slvt} of {cells} cells, {share:.1f}% (at most {SLVT_SHARE}%)")

    # Scan: every flop is a scan flop on scan_en, and the chains fit
    scan_en = block.findBTerm("scan_en")
    scan_net = scan_en.getNet() if scan_en else None
    off_enable = [f.getName() for f in flops if f.findITerm("SE").getNet() is None
                  or through_buffers(f.findITerm("SE").getNet()) != scan_net]
    report(not plain, "scan flops", f"{len(flops)} SDFH, no plain flop" if not plain else f"{len(plain)} plain flops, e.g. {plain[:3]}")
    report(not off_enable, "scan enable", "every SE on scan_en" if not off_enable else f"{len(off_enable)} SE pins elsewhere, e.g. {off_enable[:3]}")

    # Chains start at scan_in[i]; SI pins that no scan input reaches are unstitched
    si_of = {}
    for flop in flops:
        net = flop.findITerm("SI").getNet()
        if net is not None:
            si_of.setdefault(through_buffers(net).getName(), []).append(flop)
    lengths = []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        length, seen = 0, set()
        while net is not None and net.getName() in si_of and net.getName() not in seen:
            seen.add(net.getName())
            length += 1
            net = si_of[net.getName()][0].findITerm("QN").getNet()
        lengths.append(length)
    if not any(lengths):
        longest = math.ceil(len(flops) / CHAINS)
        report(longest <= CHAIN_FLOPS, "chain capacity", f"not stitched; {len(flops)} flops make {CHAINS} chains of {longest} (at most {CHAIN_FLOPS})")
    else:
        longest = max(lengths)
        balanced = all(100.0 * (longest - n) / longest <= CHAIN_BALANCE for n in lengths)
        report(sum(lengths) == len(flops) and longest <= CHAIN_FLOPS and balanced, "scan chains",
               f"lengths {lengths}, {sum(lengths)} of {len(flops)} flops (at most {CHAIN_FLOPS}, within {CHAIN_BALANCE}%)")

    print(f"{'FLOORPLAN CHECK FAILED' if failures else 'FLOORPLAN CHECK PASSED'}: {len(failures)} failed on {database_path} at {stage}")
    sys.exit(1 if failures else 0)


main()

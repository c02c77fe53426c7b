"""Scan chain description for the test program, traced from a stitched database.

    openroad -python -exit scan_chains.py DATABASE.odb OUTPUT.json [--first-bit N]
        [--chains N] [--block MASTER=DESCRIPTION.json ...]

Each chain is followed from its scan input port to its scan output port,
through buffers, inverters and DLL lockup latches, and through a hardened
block's scan_in[i] to scan_out[i] by the block's own description. The output
is generated; edit the stitch, not the file.
"""

import argparse
import json
import re
import sys

import odb
import openroad

PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^DLL")


class ChainError(Exception):
    pass


def plain(name):
    """Instance name as the netlist prints it, without the database's escapes"""
    return name.replace("\\[", "[").replace("\\]", "]")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def master_name(inst):
    return inst.getMaster().getName()


def is_scan_flop(inst):
    return inst.findITerm("SI") is not None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def pin_xy(iterm, dbu):
    _, x, y = iterm.getAvgXY()
    return x / dbu, y / dbu


def port_xy(bterm, dbu):
    box = bterm.getBBox()
    return box.xCenter() / dbu, box.yCenter() / dbu


def clock_branch(net):
    """The clock net behind buffers and inverters: a port, a clock gate's or a mux's output"""
    while True:
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None or not (PASS_THROUGH.match(master_name(driver.getInst()))
                                  or INVERTER.match(master_name(driver.getInst()))):
            return net.getName()
        net = driver.getInst().findITerm("A").getNet()


def scan_loads(net, dbu, source_xy, out_stem, blocks):
    """Chain elements that a net reaches through buffers and inverters.

    Returns (kind, object, inversion, wire) for each SI pin, lockup D pin,
    scan input pin of a described block and scan output port. Functional
    loads are skipped; wire is the Manhattan length of each hop from the
    source pin.
    """
    found = []
    pending = [(net, 0, source_xy, 0.0)]
    while pending:
        net, inversion, (sx, sy), wire = pending.pop()
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            x, y = pin_xy(iterm, dbu)
            hop = wire + abs(x - sx) + abs(y - sy)
            name = master_name(inst)
            if pin == "SI" and is_scan_flop(inst):
                found.append(("flop", inst, inversion, hop))
            elif name in blocks and pin.startswith("scan_in["):
                found.append(("block", iterm, inversion, hop))
            elif pin == "D" and LATCH.match(name):
                found.append(("lockup", inst, inversion, hop))
            elif PASS_THROUGH.match(name) or INVERTER.match(name):
                out = output_net(inst)
                if out is not None:
                    flip = 1 if INVERTER.match(name) else 0
                    pending.append((out, inversion ^ flip, pin_xy(inst.findITerm("Y"), dbu), hop))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith(out_stem + "["):
                x, y = port_xy(bterm, dbu)
                found.append(("port", bterm, inversion, wire + abs(x - sx) + abs(y - sy)))
    return found


def trace(block, in_stem="scan_in", out_stem="scan_out", first_bit=0, chains=8, blocks=None):
    """Every chain from scan_in[bit] to scan_out[bit], as dicts

    blocks maps a block master to its own description, whose chain i runs
    from the block's scan_in[i] to its scan_out[i].
    """
    blocks = blocks or {}
    dbu = block.getDbUnitsPerMicron()
    result = []
    for index in range(chains):
        bit = first_bit + index
        start = block.findBTerm(f"{in_stem}[{bit}]")
        end_name = f"{out_stem}[{bit}]"
        if start is None or block.findBTerm(end_name) is None:
            raise ChainError(f"chain {index}: no port {in_stem}[{bit}] or {end_name}")
        chain = {"index": index, "scan_in": start.getName(), "scan_out": end_name,
                 "cells": [], "lockups": [], "wire_um": 0.0}
        net = start.getNet()
        source = port_xy(start, dbu)
        inversion = 0
        seen = set()
        while True:
            if net is None:
                raise ChainError(f"chain {index}: open after position {len(chain['cells'])}")
            loads = scan_loads(net, dbu, source, out_stem, blocks)
            if len(loads) != 1:
                what = ", ".join(o.getName() if kind != "block" else o.getInst().getName()
                                 for kind, o, _, _ in loads) or "nothing"
                raise ChainError(f"chain {index}: {net.getName()} after position {len(chain['cells'])} "
                                 f"reaches {what}, not exactly one chain element")
            kind, target, flip, wire = loads[0]
            inversion ^= flip
            chain["wire_um"] += wire
            if kind == "port":
                if target.getName() != end_name:
                    raise ChainError(f"chain {index}: ends at {target.getName()}, not {end_name}")
                break
            if kind == "block":
                inst = target.getInst()
                pin = target.getMTerm().getName()
                inner = next((c for c in blocks[master_name(inst)]["chains"] if c["scan_in"] == pin), None)
                if inner is None or (inst.getName(), pin) in seen:
                    raise ChainError(f"chain {index}: no chain of {inst.getName()} from {pin}, or a loop through it")
                seen.add((inst.getName(), pin))
                prefix = plain(inst.getName()) + "/"
                offset = len(chain["cells"])
                for lockup in inner["lockups"]:
                    chain["lockups"].append(dict(lockup, after=offset + lockup["after"], name=prefix + lockup["name"],
                                                 branch=prefix + lockup["branch"]))
                for cell in inner["cells"]:
                    chain["cells"].append(dict(cell, position=offset + cell["position"], name=prefix + cell["name"],
                                               branch=prefix + cell["branch"], inversion=inversion ^ cell["inversion"]))
                inversion ^= inner["inversion"]
                out = inst.findITerm(inner["scan_out"])
                if out is None:
                    raise ChainError(f"chain {index}: {inst.getName()} has no pin {inner['scan_out']}")
                net = out.getNet()
                source = pin_xy(out, dbu)
                continue
            if target.getName() in seen:
                raise ChainError(f"chain {index}: loops at {target.getName()}")
            seen.add(target.getName())
            if kind == "lockup":
                chain["lockups"].append({"after": len(chain["cells"]), "name": plain(target.getName()),
                                         "branch": plain(clock_branch(target.findITerm("CLK").getNet()))})
                out = target.findITerm("Q")
            else:
                inversion ^= 1
                # A retiming flop takes its functional and its scan input from one net
                data = target.findITerm("D").getNet()
                retiming = data is not None and data == target.findITerm("SI").getNet()
                chain["cells"].append({"position": len(chain["cells"]) + 1, "name": plain(target.getName()),
                                       "branch": plain(clock_branch(target.findITerm("CLK").getNet())),
                                       "inversion": inversion, "retiming": retiming})
                out = target.findITerm("QN")
            net = out.getNet()
            source = pin_xy(out, dbu)
        chain["length"] = len(chain["cells"])
        chain["inversion"] = inversion
        chain["wire_um"] = round(chain["wire_um"], 3)
        result.append(chain)
    return result


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("database")
    parser.add_argument("output")
    parser.add_argument("--first-bit", type=int, default=0)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--block", action="append", default=[], help="MASTER=DESCRIPTION.json")
    args = parser.parse_args()
    database, output = args.database, args.output
    blocks = {}
    sources = {}
    for entry in args.block:
        master, path = entry.split("=", 1)
        blocks[master] = json.load(open(path))
        sources[master] = {"description": path, "database": blocks[master].get("database")}
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(database)
    block = design.getBlock()
    try:
        found = trace(block, first_bit=args.first_bit, chains=args.chains, blocks=blocks)
    except ChainError as error:
        sys.exit(f"scan_chains.py: {error}")
    description = {
        "generator": "flow/common/scan_chains.py",
        "database": database,
        "design": block.getName(),
        "blocks": sources,
        "shift": {"test_mode": 1, "scan_en": 1, "clock": "core_clk"},
        "notes": "Position 1 is next to the scan input. A cell's inversion is the parity from the "
                 "scan input to its QN pin; a chain's inversion is the parity from its scan input "
                 "to its scan output. A bit shifted in appears at the scan output after 'length' "
                 "clocks. Lockup latches add no cycle and are listed after the position they follow.",
        "chains": found,
    }
    with open(output, "w") as stream:
        json.dump(description, stream, indent=1)
    print(f"{'chain':>5} {'scan in':>12} {'length':>6} {'lockups':>7} {'inversion':>9} {'wire um':>8}")
    for chain in found:
        print(f"{chain['index']:>5} {chain['scan_in']:>12} {chain['length']:>6} {len(chain['lockups']):>7} "
              f"{chain['inversion']:>9} {chain['wire_um']:>8.0f}")
    print(f"Scan chains written to {output}")


if __name__ == "__main__":
    main()

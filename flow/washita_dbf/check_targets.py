"""Hold the top and its partition to the specification's floorplan and scan targets.

    openroad -python -exit check_targets.py CONFIG.mk TOP.odb PARTITION.odb STAGE [--LIMIT VALUE ...]

STAGE is placed or routed. Prints one line a target and exits non-zero when
any target fails or can't be measured.
"""

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "common"))
from scan_chains import ChainError, plain, trace  # noqa: E402
from scan_wire import measure  # noqa: E402

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PARTITION = "dbf_partition"

failures = []


def report(ok, name, text):
    print(("pass  " if ok else "FAIL  ") + f"{name:<26} {text}")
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


def load(path):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def lanes(intervals):
    """Gaps inside the union of intervals, as (start, end)"""
    gaps = []
    end = None
    for low, high in sorted(intervals):
        if end is not None and low > end:
            gaps.append((end, low))
        end = high if end is None else max(end, high)
    return gaps


def slvt_share(block):
    cells = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") \
                or name.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cells += 1
        if name.endswith("_SL"):
            slvt += 1
    return slvt, cells


def wire_layers_above(block, top_layer):
    """Signal nets with routing above top_layer, and the count of routed nets"""
    top = LAYERS.index(top_layer)
    high = set()
    routed = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        routed += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            op = decoder.next()
            if op == odb.dbWireDecoder.END_DECODE:
                break
            if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer().getName()
                if layer in LAYERS and LAYERS.index(layer) > top:
                    high.add(f"{net.getName()} {layer}")
            elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
                layer = via.getTopLayer().getName()
                if layer in LAYERS and LAYERS.index(layer) > top:
                    high.add(f"{net.getName()} {layer}")
    return sorted(high), routed


def coverage(block, chains, ports):
    """Faults of a level's chains: scan inputs other than expected, scan flops
    outside every chain or in two places"""
    found = sum(1 for b in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", b.getName()))
    flops = {plain(i.getName()) for i in block.getInsts()
             if i.findITerm("SI") is not None and i.findITerm("SE") is not None}
    cells = [cell["name"] for chain in chains for cell in chain["cells"] if "/" not in cell["name"]
             or plain(cell["name"]) in flops]
    faults = []
    if found != ports:
        faults.append(f"{found} scan inputs for {ports} chains")
    missing = sorted(flops - set(cells))
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, e.g. {missing[:2]}")
    if len(cells) != len(set(cells)):
        faults.append("a flop in two places")
    return faults, len(flops)


def balance(lengths):
    longest = max(lengths)
    return 100.0 * (longest - min(lengths)) / longest if longest else 100.0


def lockup_faults(chains, end_lockup):
    """Branch changes without a lockup latch, latches on the wrong clock, open chain ends"""
    faults = []
    count = 0
    for chain in chains:
        after = {lockup["after"]: lockup for lockup in chain["lockups"]}
        count += len(after)
        cells = chain["cells"]
        for position in range(1, len(cells)):
            launch, capture = cells[position - 1], cells[position]
            lockup = after.get(position)
            if launch["branch"] != capture["branch"] and lockup is None:
                faults.append(f"chain {chain['index']} {launch['name']} ({launch['branch']}) to "
                              f"{capture['name']} ({capture['branch']})")
            if lockup is not None and lockup["branch"] != launch["branch"]:
                faults.append(f"chain {chain['index']} {lockup['name']} on {lockup['branch']}, "
                              f"launching flop on {launch['branch']}")
        if end_lockup and cells and len(cells) not in after:
            faults.append(f"chain {chain['index']} ends without a lockup latch")
    return faults, count


def wire_share(name, block, stage, limit):
    figures = measure(block)
    method = figures["method"]
    signal = figures["signal_um"]
    share = 100.0 * figures["scan_um"] / signal if signal else 100.0
    how = "routed" if method == "routed" else "HPWL before routing"
    text = (f"{figures['scan_um']:.0f} um of scan wire ({figures['scan_only_um']:.0f} um on "
            f"{figures['nets']['scan_only']} scan-only nets, {figures['scan_shared_um']:.0f} um of scan "
            f"branches on {figures['nets']['shared']} shared nets) is {share:.2f}% of {signal:.0f} um "
            f"of signal wire, {how} (under {limit}%)")
    if method == "mixed":
        report(False, name, "some signal nets are routed and some are not, so neither measure holds")
    elif stage == "routed" and method != "routed":
        report(False, name, "no routing in a database given as routed; " + text)
    else:
        report(share < limit, name, text)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("top")
    parser.add_argument("partition")
    parser.add_argument("stage", choices=["placed", "routed"])
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--channel", type=float, default=12.0, help="um, exclusive")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--slvt", type=float, default=28.0, help="percent of cells")
    parser.add_argument("--chains", type=int, default=8, help="the top's own chains")
    parser.add_argument("--partition-chains", type=int, default=8)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--balance", type=float, default=5.0, help="percent of the longest chain at a level")
    parser.add_argument("--wire-share", type=float, default=3.0, help="percent of signal wirelength")
    args = parser.parse_args()

    try:
        config = settings(args.config)
        top = load(args.top)
        partition = load(args.partition)
    except OSError as error:
        report(False, "inputs", f"can't read {error}")
        print("TARGET CHECK FAILED: inputs missing")
        sys.exit(1)

    # Outline
    die = top.getDieArea()
    width, height = microns(top, die.dx()), microns(top, die.dy())
    aspect = width / height
    report(abs(aspect / args.aspect - 1) < 0.005, "outline",
           f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1 (target {args.aspect}:1)")

    # Channels: the lanes between hard blocks, across the whole die
    blocks = [inst for inst in top.getInsts() if inst.getMaster().isBlock()]
    widths = []
    for axis in ("x", "y"):
        boxes = [inst.getBBox() for inst in blocks]
        spans = [(b.xMin(), b.xMax()) if axis == "x" else (b.yMin(), b.yMax()) for b in boxes]
        for start, end in lanes(spans):
            widths.append((axis, microns(top, start), microns(top, end) - microns(top, start)))
    text = ", ".join(f"{w:.2f} um at {a} = {s:.1f}" for a, s, w in widths)
    ok = bool(widths) and all(w < args.channel for _, _, w in widths)
    report(ok, "channels", (text or "no channel between the hard blocks") + f" (under {args.channel} um)")

    # Routing layers
    setting = config.get("MAX_ROUTING_LAYER", "")
    report(setting == args.top_layer, "routing layer setting",
           f"MAX_ROUTING_LAYER = {setting or 'unset'} in {args.config} (target {args.top_layer})")
    if args.stage == "routed":
        high, routed = wire_layers_above(top, args.top_layer)
        report(routed > 0 and not high, "routed layers",
               f"{routed} routed nets, none above {args.top_layer}" if routed and not high
               else f"{len(high)} nets above {args.top_layer}, e.g. {high[:3]}" if high
               else "no routing in the database")

    # Vt mix
    for name, block in (("SLVT share", top), ("SLVT share (partition)", partition)):
        slvt, cells = slvt_share(block)
        share = 100.0 * slvt / cells if cells else 100.0
        report(cells > 0 and share <= args.slvt, name, f"{slvt} of {cells} cells, {share:.2f}% (at most {args.slvt}%)")

    # Chains of the partition, then all chains at the top ports through them
    inner = None
    try:
        inner = trace(partition, chains=args.partition_chains)
    except ChainError as error:
        report(False, "chains (partition)", str(error))
    if inner is not None:
        lengths = [c["length"] for c in inner]
        faults, flops = coverage(partition, inner, args.partition_chains)
        report(not faults, "chains (partition)",
               f"{len(inner)} traced from scan_in[0] to scan_out[{len(inner) - 1}] through all {flops} scan flops, "
               f"lengths {lengths}" if not faults else "; ".join(faults))

    total = args.chains + args.partitions * args.partition_chains
    outer = None
    if inner is None:
        report(False, "chains (top ports)", "not traced, since the partition's chains could not be")
    else:
        try:
            outer = trace(top, chains=total, blocks={PARTITION: {"chains": inner}})
        except ChainError as error:
            report(False, "chains (top ports)", str(error))
    if outer is not None:
        # Top bit 8+8p+i must run through partition p's chain i
        instances = {}
        for inst in top.getInsts():
            match = re.search(r"part[^0-9]*([0-9]+)", inst.getName())
            if inst.getMaster().getName() == PARTITION and match:
                instances[int(match.group(1))] = inst.getName()
        wrong = []
        own = outer[:args.chains]
        faults, flops = coverage(top, outer, total)
        wrong += faults
        for chain in own:
            if any("/" in cell["name"] and cell["name"].split("/")[0] in instances.values() for cell in chain["cells"]):
                wrong.append(f"top chain {chain['index']} enters a partition")
        for p in range(args.partitions):
            for i in range(args.partition_chains):
                chain = outer[args.chains + p * args.partition_chains + i]
                # the partition's chain, then its retiming flop at the top
                expected = [f"{instances.get(p, f'partition {p}')}/{cell['name']}" for cell in inner[i]["cells"]]
                expected.append(f"scan_retime_{instances.get(p, f'partition {p}')}_{i}")
                if [cell["name"] for cell in chain["cells"]] != expected:
                    wrong.append(f"{chain['scan_in']} does not run through chain {i} of {instances.get(p, f'partition {p}')} alone")
        report(len(instances) == args.partitions and not wrong, "chains (top ports)",
               f"{len(outer)} traced, through all {flops} of the top's scan flops, {args.chains} own and "
               f"{args.partition_chains} through each of {len(instances)} partitions to a retiming flop" if not wrong and len(instances) == args.partitions
               else f"{len(instances)} partitions found; " + "; ".join(wrong[:3]))

        longest = max(c["length"] for c in outer)
        report(longest <= args.max_length, "chain length",
               f"longest {longest} flops of all {len(outer)} chains (at most {args.max_length})")
        lengths = [c["length"] for c in own]
        report(balance(lengths) <= args.balance, "chain balance (top)",
               f"{lengths}, shortest {balance(lengths):.1f}% below the longest (at most {args.balance}%)")
    else:
        for name in ("chain length", "chain balance (top)"):
            report(False, name, "not measured, since the chains could not be traced")
    if inner is not None:
        lengths = [c["length"] for c in inner]
        report(balance(lengths) <= args.balance, "chain balance (partition)",
               f"{lengths}, shortest {balance(lengths):.1f}% below the longest (at most {args.balance}%)")
    else:
        report(False, "chain balance (partition)", "not measured, since the chains could not be traced")

    # Lockups: branch changes at both levels, and the partition boundary
    if inner is not None:
        faults, count = lockup_faults(inner, end_lockup=True)
        report(not faults, "lockups (partition)",
               f"{count} latches, every branch change and chain end covered" if not faults
               else f"{len(faults)} faults, e.g. {faults[:2]}")
    else:
        report(False, "lockups (partition)", "not measured, since the chains could not be traced")
    if outer is None:
        report(False, "lockups (top)", "not measured, since the chains could not be traced")
    else:
        faults, count = lockup_faults(outer[:args.chains], end_lockup=False)
        report(not faults, "lockups (top)", f"{count} latches, every branch change covered" if not faults
               else f"{len(faults)} faults, e.g. {faults[:2]}")

    # Scan wiring at both levels
    own = wire_share("scan wiring (top)", top, args.stage, args.wire_share)
    inside = wire_share("scan wiring (partition)", partition, args.stage, args.wire_share)
    scan = own["scan_um"] + args.partitions * inside["scan_um"]
    signal = own["signal_um"] + args.partitions * inside["signal_um"]
    print(f"note  flat, the top and {args.partitions} partitions: {scan:.0f} um of scan wire is "
          f"{100.0 * scan / signal if signal else 100.0:.2f}% of {signal:.0f} um of signal wire")

    print(f"{'TARGET CHECK FAILED' if failures else 'TARGET CHECK PASSED'}: {len(failures)} failed "
          f"on {args.top} and {args.partition} at {args.stage}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

"""Hold a stitched database to the specification's scan targets.

    openroad -python -exit scan_check.py DATABASE.odb [options]

Prints one line a check and exits non-zero on any failure, or when a chain
can't be traced.
"""

import argparse
import fnmatch
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import ChainError, PASS_THROUGH, escaped, master_name, plain, trace  # noqa: E402
from scan_wire import enable_wire as scan_enable_wire, measure  # noqa: E402

failures = []


def report(ok, name, text):
    print(("pass  " if ok else "FAIL  ") + f"{name:<16} {text}")
    if not ok:
        failures.append(name)


def driver_through_buffers(net):
    while net is not None:
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None or not PASS_THROUGH.match(master_name(driver.getInst())):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--first-bit", type=int, default=0)
    parser.add_argument("--max-length", type=int, default=1000)
    parser.add_argument("--balance", type=float, default=5.0, help="percent of the longest chain")
    parser.add_argument("--wire-share", type=float, default=3.0, help="percent of signal wirelength")
    parser.add_argument("--end-lockup", type=int, default=1)
    parser.add_argument("--exclude", nargs="*", default=[], help="flops left out of the chains")
    parser.add_argument("--sync-first", default="*_sync*meta*")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        report(False, "database", f"no file {args.database}")
        print("SCAN CHECK FAILED: no database")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()

    # Chains, traced from the ports
    try:
        chains = trace(block, first_bit=args.first_bit, chains=args.chains)
    except ChainError as error:
        report(False, "chains", str(error))
        print(f"SCAN CHECK FAILED: chains not traced on {args.database}")
        sys.exit(1)
    lengths = [chain["length"] for chain in chains]
    report(True, "chains", f"{len(chains)} traced from {chains[0]['scan_in']} on")

    # Every scan flop in one chain, and no flop that is left out
    flops = [i for i in block.getInsts() if i.findITerm("SI") is not None]
    scanned = [plain(i.getName()) for i in flops if not any(fnmatch.fnmatchcase(plain(i.getName()), p) for p in args.exclude)]
    in_chains = [cell["name"] for chain in chains for cell in chain["cells"]]
    missing = sorted(set(scanned) - set(in_chains))
    extra = sorted(set(in_chains) - set(scanned))
    report(not missing and not extra and len(in_chains) == len(set(in_chains)), "coverage",
           f"{len(in_chains)} of {len(scanned)} scan flops in chains ({len(flops) - len(scanned)} left out by name)"
           + (f"; missing e.g. {missing[:3]}" if missing else "") + (f"; not scan flops e.g. {extra[:3]}" if extra else ""))

    # Lengths and balance
    longest = max(lengths)
    spread = 100.0 * (longest - min(lengths)) / longest if longest else 100.0
    report(longest <= args.max_length, "length", f"{lengths}, longest {longest} (at most {args.max_length})")
    report(spread <= args.balance, "balance", f"shortest {min(lengths)} is {spread:.1f}% below {longest} (at most {args.balance}%)")

    # Lockups at every branch change, clocked by the launching flop, and at the end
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
                faults.append(f"chain {chain['index']} {lockup['name']} clocked by {lockup['branch']}, "
                              f"launching flop by {launch['branch']}")
        if args.end_lockup and len(cells) not in after:
            faults.append(f"chain {chain['index']} ends without a lockup latch")
    report(not faults, "lockups", f"{count} latches, every branch change covered" if not faults
           else f"{len(faults)} faults, e.g. {faults[:2]}")

    # A synchronizer's first stage feeds only its own second stage
    faults = []
    for chain in chains:
        cells = chain["cells"]
        for position, cell in enumerate(cells):
            if not fnmatch.fnmatchcase(cell["name"], args.sync_first):
                continue
            if position + 1 == len(cells) or position in {lockup["after"] - 1 for lockup in chain["lockups"]}:
                faults.append(f"{cell['name']} ends a chain segment")
                continue
            first = block.findInst(escaped(cell["name"]))
            second = block.findInst(escaped(cells[position + 1]["name"]))
            feeds = driver_through_buffers(second.findITerm("D").getNet())
            behind = first.findITerm("QN").getNet()
            if feeds is None or not _reaches(behind, feeds):
                faults.append(f"{cell['name']} is followed by {second.getName()}, not its second stage")
    report(not faults, "synchronizers", "no chain leaves a first stage except to its second stage" if not faults
           else f"{len(faults)} faults, e.g. {faults[:2]}")

    # Scan enable on every chain flop
    port = block.findBTerm(args.scan_enable)
    enable = port.getNet() if port else None
    off = [cell["name"] for chain in chains for cell in chain["cells"]
           if enable is None or driver_through_buffers(block.findInst(escaped(cell["name"])).findITerm("SE").getNet()) != enable]
    report(not off, "scan enable", f"every SE on {args.scan_enable}" if not off else f"{len(off)} SE pins elsewhere, e.g. {off[:3]}")

    # Scan wiring against signal wiring, routed where the database is
    figures = measure(block)
    signal = figures["signal_um"]
    share = 100.0 * figures["scan_um"] / signal if signal else 100.0
    how = {"routed": "routed", "hpwl": "HPWL before routing"}.get(figures["method"], "partly routed")
    report(figures["method"] != "mixed" and share < args.wire_share, "scan wiring",
           f"{figures['scan_um']:.0f} um ({figures['scan_only_um']:.0f} um on scan-only nets, "
           f"{figures['scan_shared_um']:.0f} um of scan branches of shared nets) is {share:.2f}% of "
           f"{signal:.0f} um of signal wire, {how} (under {args.wire_share}%)")
    enable_wire = scan_enable_wire(block, figures["method"], args.scan_enable)
    print(f"note  scan enable tree {enable_wire:.0f} um ({100.0 * enable_wire / signal if signal else 0:.2f}%), "
          f"counted as signal wire")

    print(f"{'SCAN CHECK FAILED' if failures else 'SCAN CHECK PASSED'}: {len(failures)} failed on {args.database}")
    sys.exit(1 if failures else 0)


def _reaches(source, target):
    """True when net source drives net target through buffers and inverters"""
    pending, seen = [source], set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        if net == target or net.getName() == target.getName():
            return True
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and (PASS_THROUGH.match(master_name(iterm.getInst()))
                                          or master_name(iterm.getInst()).startswith(("INV", "CKINV"))):
                pending.append(iterm.getInst().findITerm("Y").getNet())
    return False


if __name__ == "__main__":
    main()

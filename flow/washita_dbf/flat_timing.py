#!/usr/bin/env python3
"""Verdict on the flat timing sessions that flat_timing.tcl summarized."""

import argparse
import math
import re
import sys
from pathlib import Path

INSERTION_PS = 595.0
SKEW_PS = 100.0

# Warnings that every session gives and that change no result: Liberty timing
# groups on output pins in the kit's cells, and the asynchronous clocks
# without a common period.
KNOWN_WARNINGS = {"1212", "1010"}

NUMBER = r"-?\d+(?:\.\d+)?|-?inf|nan"
LINES = {
    "session": r"session (\S+) (\S+)",
    "partitions": r"partitions (\d+) ?(\S*)",
    "black_boxes": r"black_boxes (\d+) ?(\S*)",
    "unannotated": r"unannotated (\d+) ?(\S*)",
    "partially_annotated": r"partially_annotated (\d+)",
    "setup_wns": rf"setup_wns ({NUMBER})",
    "setup_failing": r"setup_failing (\d+)",
    "hold_wns": rf"hold_wns ({NUMBER})",
    "hold_failing": r"hold_failing (\d+)",
    "setup_tns": rf"setup_tns ({NUMBER})",
    "path": rf"path (setup|hold) ({NUMBER}) (\S+) (\S+) (\S+) (\S+)",
    "unclocked": r"unclocked (\d+) ?(\S*)",
    "sinks": rf"sinks (\S+) (\d+)(?: earliest ({NUMBER}) latest ({NUMBER}) mean ({NUMBER}) skew ({NUMBER}) (\S+) (\S+))?",
    "done": r"done",
}


class Verdict:
    def __init__(self):
        self.failed = 0

    def item(self, passed, label, text):
        print(f"{'PASS' if passed else 'FAIL'} {label}: {text}")
        if not passed:
            self.failed += 1


def read_summary(path):
    """Items of one summary, and the lines that no pattern matches."""
    items = {"path": [], "sinks": {}}
    unparsed = []
    for line in path.read_text().splitlines():
        key = line.split(" ", 1)[0]
        match = re.fullmatch(LINES[key], line) if key in LINES else None
        if not match:
            unparsed.append(line)
        elif key == "path":
            items["path"].append(match.groups())
        elif key == "sinks":
            items["sinks"][match.group(1)] = match.groups()[1:]
        else:
            items[key] = match.groups()
    return items, unparsed


def log_faults(path):
    """Errors and unexpected warnings in a session's log."""
    faults = []
    for line in path.read_text(errors="replace").splitlines():
        warning = re.match(r"Warning (\d+):", line)
        if line.startswith("Error") or (warning and warning.group(1) not in KNOWN_WARNINGS) or \
                (line.startswith("Warning") and not warning):
            faults.append(line.strip())
    return faults


def finite(text):
    value = float(text)
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def judge(work, mode, corner, partitions, verdict):
    label = f"{mode} {corner}"
    summary = work / f"{mode}_{corner}.txt"
    log = work / f"{mode}_{corner}.log"
    if not summary.exists():
        reason = "no log" if not log.exists() else (log_faults(log) or ["no summary"])[-1]
        verdict.item(False, f"{label} session", f"no summary ({reason})")
        return
    items, unparsed = read_summary(summary)
    complete = "done" in items and items.get("session") == (mode, corner) and not unparsed
    verdict.item(complete, f"{label} session", "summary complete" if complete else
                 f"summary incomplete, unparsed: {unparsed[:3]}")
    faults = log_faults(log) if log.exists() else ["no log"]
    verdict.item(not faults, f"{label} log", "no error or unexpected warning" if not faults else
                 f"{len(faults)} lines, first: {faults[0]}")
    if not complete:
        return

    count, names = items["partitions"]
    verdict.item(int(count) == partitions, f"{label} partitions", f"{count} linked ({names})")
    count, names = items["black_boxes"]
    verdict.item(int(count) == 0, f"{label} cells", "every cell has a Liberty view" if count == "0" else
                 f"{count} cells without a view ({names})")
    count, names = items["unannotated"]
    partial = items["partially_annotated"][0]
    verdict.item(count == "0" and partial == "0", f"{label} parasitics",
                 f"{count} loaded drivers unannotated{' (' + names + ')' if names else ''}, {partial} partially")

    for check in ("setup", "hold"):
        worst = finite(items[f"{check}_wns"][0])
        failing = int(items[f"{check}_failing"][0])
        if worst is None:
            verdict.item(False, f"{label} {check}", "no constrained path")
        else:
            verdict.item(worst >= 0 and failing == 0, f"{label} {check}",
                         f"worst slack {worst:.1f} ps, {failing} failing endpoints")
        for path_check, slack, launch, capture, start, end in items["path"]:
            if path_check == check:
                print(f"     {float(slack):8.1f} ps  {launch} -> {capture}  {start} -> {end}")

    count, names = items["unclocked"]
    verdict.item(count == "0", f"{label} clocks", "every register is clocked" if count == "0" else
                 f"{count} register clock pins without a clock ({names})")

    sinks = items["sinks"]
    every = sinks.get("all")
    registers = sinks.get("registers")
    if not every or every[1] is None or not registers or registers[1] is None:
        verdict.item(False, f"{label} core_clk", "no register reached by core_clk")
        return
    latest = float(every[2])
    verdict.item(latest <= INSERTION_PS, f"{label} core_clk insertion",
                 f"{latest:.1f} ps at {every[6]} (at most {INSERTION_PS:.0f})")
    skew = float(registers[4])
    verdict.item(skew <= SKEW_PS, f"{label} core_clk skew",
                 f"{skew:.1f} ps, {registers[1]} to {registers[2]} ps over {registers[0]} registers (at most {SKEW_PS:.0f})")
    for group in ("partition_registers", "top_registers", "macros"):
        values = sinks.get(group)
        if values and values[1] is not None:
            print(f"     {group.replace('_', ' ')}: {values[0]} sinks, {values[1]} to {values[2]} ps, "
                  f"mean {values[3]}, skew {values[4]}")
        else:
            print(f"     {group.replace('_', ' ')}: none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--partitions", type=int, default=4)
    args = parser.parse_args()

    verdict = Verdict()
    for mode in args.modes:
        for corner in args.corners:
            judge(args.work, mode, corner, args.partitions, verdict)
    print(f"FLAT TIMING {'PASSED' if not verdict.failed else 'FAILED'}"
          f"{'' if not verdict.failed else f' ({verdict.failed} items)'}")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main())

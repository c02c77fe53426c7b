#!/usr/bin/env python3
"""BIST runs of testbench logs against the generated BIST description.

    bist_sequence_check.py DESCRIPTION.txt LOG ...

The testbench's TAP driver prints every instruction and data register scan
(TAP IR, TAP DR, TAP RESET). Each scan must use an instruction and a length
that the description lists, and each BIST_CTRL value must decode into its
fields and macros. A run is started by a BIST_CTRL write that raises start
with enable set: the three scans ahead of it must be the description's steps
1 to 3 for the selected macros, the first full BIST_STATUS read after it must
show exactly their done bits and no fail bit, and a bist_done time printed for
it must lie in the description's window. The description's run of all macros
must appear step for step, and so must its hand-back.
"""

import math
import re
import sys


class Description:
    def __init__(self, path):
        self.instructions = {}
        self.fields = {}
        self.macros = {}
        self.steps = {}
        for number, line in enumerate(open(path), 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            try:
                if kind == "tap":
                    self.ir_length = int(words[1])
                    self.tck_ns, self.core_ns = float(words[2]), float(words[3])
                elif kind == "instruction":
                    self.instructions[words[1]] = (words[2], int(words[3]))
                elif kind == "field":
                    self.fields[(words[1], words[2])] = (int(words[3]), int(words[4]))
                elif kind == "macro":
                    values = dict(zip(words[2::2], words[3::2]))
                    self.macros[int(words[1])] = {key: int(values[key]) for key in
                                                  ("select", "done", "fail", "cycles", "start", "status")}
                elif kind == "step":
                    self.steps.setdefault(words[1], []).append(self.parse_step(words[3:]))
                elif kind != "port":
                    raise ValueError(f"unknown line kind {kind}")
            except (IndexError, KeyError, ValueError) as error:
                raise SystemExit(f"bist_sequence_check.py: {path} line {number} unread ({error}): {line.strip()}")
        for name in ("BIST_CTRL", "BIST_STATUS"):
            if name not in self.instructions:
                raise SystemExit(f"bist_sequence_check.py: {path} lists no {name}")
        if not self.macros or "all" not in self.steps or "release" not in self.steps:
            raise SystemExit(f"bist_sequence_check.py: {path} has no macros, no run of all or no hand-back")

    @staticmethod
    def parse_step(words):
        if words[0] == "ir":
            return ("ir", words[1])
        if words[0] == "dr":
            values = dict(zip(words[2::2], words[3::2]))
            return ("dr", int(words[1]), int(values["in"], 16), int(values["out"], 16) if "out" in values else None)
        if words[0] == "wait":
            return ("wait",)
        raise ValueError(f"unknown step {words[0]}")

    def code(self, name):
        return self.instructions[name][0]

    def length(self, name):
        return self.instructions[name][1]

    def field(self, register, name):
        first, width = self.fields[(register, name)]
        return first, width

    def decode(self, value):
        """enable, start and the set of selected macros of a BIST_CTRL value; None for an unclaimed bit"""
        enable = value >> self.field("BIST_CTRL", "enable")[0] & 1
        start = value >> self.field("BIST_CTRL", "start")[0] & 1
        rest = value & ~(1 << self.field("BIST_CTRL", "enable")[0]) & ~(1 << self.field("BIST_CTRL", "start")[0])
        selected = set()
        for index, macro in self.macros.items():
            if rest >> macro["select"] & 1:
                selected.add(index)
                rest &= ~(1 << macro["select"])
        return enable, start, selected, rest

    def control(self, enable, start, macros):
        value = enable << self.field("BIST_CTRL", "enable")[0] | start << self.field("BIST_CTRL", "start")[0]
        for index in macros:
            value |= 1 << self.macros[index]["select"]
        return value

    def status(self, macros):
        return sum(1 << self.macros[index]["done"] for index in macros)

    def window(self, macros):
        """bist_done seen by the testbench's poll, in core cycles after Update-DR"""
        wait = max(self.macros[i]["start"] + self.macros[i]["cycles"] + 1 for i in macros)
        status = max(self.macros[i]["status"] for i in macros)
        ratio = self.tck_ns / self.core_ns
        return wait - 1, wait + 1 + math.ceil((status + 1) * ratio)


def read_log(path):
    operations = []
    passed = False
    for number, line in enumerate(open(path, errors="replace"), 1):
        text = line.strip()
        if text.startswith("BENCH FAIL"):
            raise SystemExit(f"bist_sequence_check.py: {path} line {number}: {text}")
        if text == "BENCH PASS":
            passed = True
        match = re.match(r"TAP IR ([01]+)$", text)
        if match:
            operations.append(("ir", match.group(1), number))
            continue
        match = re.match(r"TAP DR (\d+) in ([0-9a-fA-F]+) out ([0-9a-fA-FxzXZ]+)$", text)
        if match:
            if re.search(r"[xzXZ]", match.group(3)):
                operations.append(("dr", int(match.group(1)), int(match.group(2), 16), None, number))
            else:
                operations.append(("dr", int(match.group(1)), int(match.group(2), 16), int(match.group(3), 16), number))
            continue
        if text == "TAP RESET" or text.startswith("TAP WALK"):
            operations.append(("reset" if text == "TAP RESET" else "walk", number))
            continue
        if text.startswith("TAP "):
            raise SystemExit(f"bist_sequence_check.py: {path} line {number} unread: {text}")
        match = re.search(r"bist_done (\d+) cycles after the start|^FIGURE bist_cycles (\d+)$", text)
        if match:
            operations.append(("done", int(match.group(1) or match.group(2)), number))
    if not passed:
        raise SystemExit(f"bist_sequence_check.py: {path} has no BENCH PASS line")
    return operations


def matches(scans, steps):
    """Scans equal to steps, a step's read value only where it gives one"""
    if len(scans) != len(steps):
        return False
    for scan, step in zip(scans, steps):
        if scan[:3] != step[:3] or (step[0] == "dr" and step[3] is not None and scan[3] != step[3]):
            return False
    return True


def check(description, path):
    operations = read_log(path)
    errors = []
    codes = {code: name for name, (code, _) in description.instructions.items()}
    status_fields = sorted(description.field("BIST_STATUS", name) for name in ("done", "fail"))
    partial = {first + width for first, width in status_fields if first == 0}
    instruction = None
    control = None
    scans = []
    runs = []

    for operation in operations:
        kind = operation[0]
        if kind == "reset":
            instruction = "IDCODE" if "IDCODE" in description.instructions else None
            continue
        if kind == "walk":
            instruction = None
            continue
        if kind == "done":
            if not runs:
                errors.append(f"{path} line {operation[2]}: a bist_done time before any run")
            else:
                runs[-1]["done"].append((operation[1], operation[2]))
            continue
        line = operation[-1]
        if kind == "ir":
            if len(operation[1]) != description.ir_length or operation[1] not in codes:
                errors.append(f"{path} line {line}: instruction {operation[1]} is not in the description")
                instruction = None
            else:
                instruction = codes[operation[1]]
            scans.append((("ir", operation[1]), line))
            continue

        _, length, value, out, _ = operation
        scans.append((("dr", length, value, out), line))
        if instruction is None:
            errors.append(f"{path} line {line}: a data register scan under an unknown instruction")
            continue
        expected = description.length(instruction)
        if instruction == "BIST_STATUS":
            if length != expected and length not in partial:
                errors.append(f"{path} line {line}: BIST_STATUS scan of {length} bits, not {expected}")
            if length == expected and runs and runs[-1]["status"] is None:
                runs[-1]["status"] = (out, control, line)
                runs[-1]["after"] = len(scans) - 1
            continue
        if length != expected:
            errors.append(f"{path} line {line}: {instruction} scan of {length} bits, not {expected}")
            continue
        if instruction != "BIST_CTRL":
            continue
        enable, start, selected, rest = description.decode(value)
        if rest:
            errors.append(f"{path} line {line}: BIST_CTRL 0x{value:x} sets bits 0x{rest:x} that no field or macro holds")
            continue
        previous = control
        control = (enable, start, selected)
        if enable and start and (previous is None or not previous[1]):
            runs.append({"macros": selected, "start": len(scans) - 1, "line": line, "status": None, "done": []})

    # Each run against the description
    verbatim = set()
    singles = set()
    for run in runs:
        macros = run["macros"]
        where = f"{path} line {run['line']}"
        if not macros:
            errors.append(f"{where}: a run with no macro selected")
            continue
        ahead = [scan for scan, _ in scans[max(run["start"] - 3, 0):run["start"] + 1]]
        steps = [("ir", description.code("BIST_CTRL")),
                 ("dr", description.length("BIST_CTRL"), description.control(1, 0, macros)),
                 ("ir", description.code("BIST_CTRL")),
                 ("dr", description.length("BIST_CTRL"), description.control(1, 1, macros))]
        if [scan[:3] for scan in ahead] != steps:
            errors.append(f"{where}: the scans ahead of the run of {sorted(macros)} differ from the description's steps 1 to 4")
        if run["status"] is None:
            continue
        out, mask, line = run["status"]
        wanted = description.status(macros & mask[2])
        if out is None or out != wanted:
            shown = "unknown bits" if out is None else f"0x{out:x}"
            errors.append(f"{path} line {line}: BIST_STATUS {shown} after the run of {sorted(macros)}, "
                          f"the description gives 0x{wanted:x}")
        low, high = description.window(macros)
        for cycles, done_line in run["done"]:
            if not low <= cycles <= high:
                errors.append(f"{path} line {done_line}: bist_done {cycles} cycles after the start of {sorted(macros)}, "
                              f"outside the description's {low} to {high}")
        taken = [scan for scan, _ in scans[run["start"] - 3:run["after"] + 1]]
        for label, listed in description.steps.items():
            if matches(taken, [step for step in listed if step[0] != "wait"]):
                verbatim.add(label)
        if len(macros) == 1:
            singles.add(next(iter(macros)))

    release = description.steps["release"]
    if not any(matches([scan for scan, _ in scans[i:i + len(release)]], release) for i in range(len(scans))):
        errors.append(f"{path}: the description's hand-back does not appear")
    if "all" not in verbatim:
        errors.append(f"{path}: the description's run of all macros does not appear step for step")
    return errors, runs, verbatim, singles


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    description = Description(sys.argv[1])
    failed = 0
    for path in sys.argv[2:]:
        errors, runs, verbatim, singles = check(description, path)
        for error in errors[:20]:
            print(f"FAIL: {error}")
        if len(errors) > 20:
            print(f"FAIL: {len(errors) - 20} more")
        read = sum(run["status"] is not None for run in runs)
        print(f"{'FAIL' if errors else 'PASS'}: {path}: {len(runs)} BIST runs, {read} read out; step for step: "
              f"{', '.join(sorted(verbatim)) or 'none'}; single macros run: {', '.join(map(str, sorted(singles))) or 'none'}")
        failed += bool(errors)
    print(f"{len(sys.argv) - 2 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

"""Partition views for the top's clock tree: partition_clock_view.py SOURCE OUTPUT INSERTION_PS PLATFORM"""

import glob
import gzip
import pathlib
import re
import shutil
import sys

CLOCK_PIN = "core_clk"
ROOT_BUFFER = "BUFx12f_ASAP7_75t_L"
LIGHT_PIN_FF = 50.0
VIEWS = {"slow": "SS", "fast": "FF", "typ": "TT"}


def buffer_figures(platform, corner):
    """Input capacitance and delay (20 ps slew, 46 fF) of the root buffer."""
    path = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_INVBUF_LVT_{corner}_nldm_*.lib.gz")[0]
    text = gzip.open(path, "rt").read()
    cell = text[text.index(f"cell ({ROOT_BUFFER})"):]
    capacitance = float(re.search(r"pin \(A\).*?capacitance : ([\d.]+)", cell, re.S).group(1))
    table = re.search(r"cell_rise \(\w+\) \{.*?values \((.*?)\);", cell, re.S).group(1)
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', table)]
    return capacitance, rows[2][3]


def blocks(text, opener):
    """(start, end) of each brace group that begins with opener."""
    found = []
    for match in re.finditer(re.escape(opener), text):
        depth = 0
        for position in range(match.end() - 1, len(text)):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.start(), position + 1))
                    break
    return found


def shift_values(group, names, delta):
    """Add delta to every number in the values() of the named tables."""
    def shift(match):
        numbers = [float(v) + delta for v in match.group(2).split(",")]
        return match.group(1) + ",".join(f"{v:.5f}" for v in numbers) + match.group(3)

    for name in names:
        pattern = re.compile(r"(%s\([^)]*\)\s*\{[^}]*?values\(\")([^\"]+)(\"\))" % name, re.S)
        group = pattern.sub(shift, group)
    return group


# A view written from a partition without its tree has the whole clock net on
# its clock pin and arcs timed from an ideal clock. The top's tree is balanced to
# the partitions' registers, so we give such a view the plan's insertion budget:
# every arc of core_clk moves by it (clock-to-output and hold later, setup
# earlier), and the clock pin gets the input of the partition's root buffer.
def budgeted(text, insertion, capacitance):
    out = []
    last = 0
    for start, end in blocks(text, "timing() {"):
        group = text[start:end]
        out.append(text[last:start])
        last = end
        if f'related_pin : "{CLOCK_PIN}"' not in group:
            out.append(group)
            continue
        kind = re.search(r"timing_type : (\w+);", group).group(1)
        if kind == "rising_edge":
            group = shift_values(group, ["cell_rise", "cell_fall"], insertion)
        elif kind in ("setup_rising", "recovery_rising"):
            group = shift_values(group, ["rise_constraint", "fall_constraint"], -insertion)
        elif kind in ("hold_rising", "removal_rising"):
            group = shift_values(group, ["rise_constraint", "fall_constraint"], insertion)
        else:
            sys.exit(f"partition_clock_view.py: no rule for {kind} arcs of {CLOCK_PIN}")
        out.append(group)
    out.append(text[last:])
    text = "".join(out)

    start, end = blocks(text, f'pin("{CLOCK_PIN}") {{')[0]
    pin = text[start:end]
    pin = re.sub(r"capacitance : [\d.]+;", f"capacitance : {capacitance:.4f};", pin, count=1)
    pin = re.sub(r'(clock_tree_path;.*?cell_rise\(scalar\)\s*\{\s*values\(")[^"]+',
                 lambda m: m.group(1) + f"{insertion:.5f}", pin, flags=re.S)
    pin = re.sub(r'(clock_tree_path;.*?cell_fall\(scalar\)\s*\{\s*values\(")[^"]+',
                 lambda m: m.group(1) + f"{insertion:.5f}", pin, flags=re.S)
    return text[:start] + pin + text[end:]


# A view written from the routed partition states its latest clock path as
# max_clock_tree_path, which the tree builder reads as the partition's
# insertion. The top's registers are balanced to the partition's registers
# (review finding R8), so the view gets their mean arrival instead, as
# views.tcl measured it in the view's own session (run top_route_03: 143.4 ps
# stated, 189.6 ps mean at SS).
def register_mean(text, mean):
    start, end = blocks(text, f'pin("{CLOCK_PIN}") {{')[0]
    pin = text[start:end]
    groups = [(a, b) for a, b in blocks(pin, "timing() {") if "max_clock_tree_path" in pin[a:b]]
    if len(groups) != 1:
        sys.exit(f"partition_clock_view.py: {len(groups)} max_clock_tree_path groups on {CLOCK_PIN}")
    a, b = groups[0]
    group = re.sub(r'(cell_(?:rise|fall)\(scalar\)\s*\{\s*values\(")[^"]+',
                   lambda m: m.group(1) + f"{mean:.5f}", pin[a:b], flags=re.S)
    if group.count(f"{mean:.5f}") != 2:
        sys.exit("partition_clock_view.py: max_clock_tree_path without scalar rise and fall")
    pin = pin[:a] + group + pin[b:]
    return text[:start] + pin + text[end:]


def main():
    source, output, insertion, platform = sys.argv[1:5]
    source = pathlib.Path(source)
    output = pathlib.Path(output)
    output.mkdir(parents=True, exist_ok=True)
    shutil.copy(source / "dbf_partition.lef", output / "dbf_partition.lef")
    _, slow_delay = buffer_figures(platform, "SS")
    for view, corner in VIEWS.items():
        path = source / f"dbf_partition_{view}.lib"
        text = path.read_text()
        start, end = blocks(text, f'pin("{CLOCK_PIN}") {{')[0]
        pin_capacitance = float(re.search(r"capacitance : ([\d.]+);", text[start:end]).group(1))
        if pin_capacitance <= LIGHT_PIN_FF:
            figures = path.with_suffix(".clock")
            if not figures.is_file():
                sys.exit(f"partition_clock_view.py: no register arrivals {figures}")
            match = re.fullmatch(r"registers (\d+) min ([\d.]+) max ([\d.]+) mean ([\d.]+)\s*", figures.read_text())
            if not match:
                sys.exit(f"partition_clock_view.py: unparsed {figures}")
            mean = float(match.group(4))
            (output / path.name).write_text(register_mean(text, mean))
            print(f"{path.name}: clock pin {pin_capacitance:.1f} fF, tree built; max_clock_tree_path set to "
                  f"the mean of {match.group(1)} register clock arrivals, {mean:.1f} ps "
                  f"(min {float(match.group(2)):.1f}, max {float(match.group(3)):.1f})")
            continue
        # The budget is for SS, scaled to the other corners by the root buffer.
        capacitance, delay = buffer_figures(platform, corner)
        corner_insertion = float(insertion) * delay / slow_delay
        (output / path.name).write_text(budgeted(text, corner_insertion, capacitance))
        print(f"{path.name}: clock pin {pin_capacitance:.1f} fF, no tree; "
              f"insertion budgeted at {corner_insertion:.1f} ps, clock pin {capacitance:.2f} fF")


main()

#!/usr/bin/env python3
"""Scan shift simulation of a stitched database against its chain description.

    scan_shift.py DATABASE.odb CHAINS.json WORK_DIR [--netlist FILE] [--models FILE ...]

Prints SCAN SHIFT PASS, or SCAN SHIFT FAIL with the first mismatch of each chain.
"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARY_KINDS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
FLUSH_CYCLES = 200
PERIOD_NS = 10

# Liberty gives the clock gate as a state table, which read_liberty leaves out
CLOCK_GATE = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

NETLIST_TCL = """
read_db {database}
set block [ord::get_db_block]
set physical {{}}
foreach master [lsort -unique [lmap inst [$block getInsts] {{[$inst getMaster] getName}}]] {{
  if {{[regexp {{^(TAPCELL|FILL|DECAP)}} $master]}} {{
    lappend physical $master
  }}
}}
write_verilog -remove_cells $physical {netlist}
set ports [open {ports} w]
foreach bterm [$block getBTerms] {{
  puts $ports "[$bterm getName] [$bterm getIoType]"
}}
close $ports
"""


def run(command, log, cwd=None):
    with open(log, "w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd).returncode
    if status:
        tail = open(log).read().splitlines()[-15:]
        sys.exit(f"scan_shift.py: {command[0]} failed ({log}):\n" + "\n".join(tail))


def ports_of(path):
    """name -> (direction, width) with buses taken together"""
    found = {}
    for line in open(path):
        name, direction = line.split()
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        stem, index = (match.group(1), int(match.group(2))) if match else (name, -1)
        _, width = found.get(stem, (direction, 0))
        found[stem] = (direction, max(width, index + 1))
    return found


def cell_models(netlists, work):
    """Liberty models of the kit's cells, with clock gates written here"""
    libraries = []
    for kind in LIBRARY_KINDS:
        for vt in ("LVT", "RVT", "SLVT"):
            matches = glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{kind}_{vt}_SS_nldm_*.lib*"))
            if not matches:
                sys.exit(f"scan_shift.py: no {kind} {vt} Liberty file in {PLATFORM}")
            libraries.append(sorted(matches)[-1])
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {os.path.join(work, 'liberty_cells.v')}\n"
    with open(os.path.join(work, "cells.ys"), "w") as stream:
        stream.write(script)
    run(["yosys", "-q", "-s", os.path.join(work, "cells.ys")], os.path.join(work, "yosys.log"))

    text = open(os.path.join(work, "liberty_cells.v")).read()
    modules = re.findall(r"^module .*?^endmodule\n", text, flags=re.S | re.M)
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(netlist).read(), flags=re.M))
    kept = [m for m in modules if not m.startswith("module ICG")]
    gates = sorted(name for name in used if name.startswith("ICG"))
    path = os.path.join(work, "cells.v")
    with open(path, "w") as stream:
        stream.write("".join(kept))
        for name in gates:
            stream.write(CLOCK_GATE.format(name=name))
    return path


def testbench(description, ports, design, work):
    chains = description["chains"]
    count = len(chains)
    cycles = max(c["length"] for c in chains) + FLUSH_CYCLES
    in_stem = chains[0]["scan_in"].split("[")[0]
    out_stem = chains[0]["scan_out"].split("[")[0]
    first_bit = int(chains[0]["scan_in"].split("[")[1].rstrip("]"))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 0 else ""
        lines.append(f"  logic {vector}{name};")
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  int length [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};")
    lines.append("  bit parity [CHAINS] = '{" + ", ".join(str(c["inversion"]) for c in chains) + "};")
    lines.append(f"  {design} dut (.*);")
    inputs = [name for name, (direction, _) in sorted(ports.items()) if direction == "INPUT"]
    held = {"test_mode": 1, "scan_en": 1}
    lines += [
        "  bit stream [CHAINS][CYCLES + 1];",
        "  int errors [CHAINS];",
        "  int first [CHAINS];",
        "  int failed;",
        "  initial begin",
    ]
    for name in inputs:
        if name != "core_clk":
            lines.append(f"    {name} = '{held.get(name, 0)};")
    lines += [
        "    core_clk = 0;",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      errors[k] = 0;",
        "      first[k] = -1;",
        "      for (int t = 0; t <= CYCLES; t++) stream[k][t] = 1'($urandom);",
        "    end",
        "    for (int edge_count = 1; edge_count <= CYCLES; edge_count++) begin",
        f"      for (int k = 0; k < CHAINS; k++) {in_stem}[{first_bit} + k] = stream[k][edge_count];",
        f"      #{PERIOD_NS / 2 - 1};",
        "      for (int k = 0; k < CHAINS; k++) begin",
        "        if (edge_count > length[k]) begin",
        f"          if ({out_stem}[{first_bit} + k] !== (stream[k][edge_count - length[k]] ^ parity[k])) begin",
        "            errors[k]++;",
        "            if (first[k] < 0) first[k] = edge_count;",
        "          end",
        "        end",
        "      end",
        "      #1 core_clk = 1;",
        f"      #{PERIOD_NS / 2} core_clk = 0;",
        "    end",
        "    failed = 0;",
        "    for (int k = 0; k < CHAINS; k++) begin",
        "      if (errors[k] != 0) begin",
        "        failed++;",
        '        $display("chain %0d: %0d of %0d bits wrong, first before edge %0d (length %0d, inversion %0d)",',
        "                 k, errors[k], CYCLES - length[k], first[k], length[k], parity[k]);",
        "      end else begin",
        '        $display("chain %0d: %0d bits through %0d flops, inversion %0d", k, CYCLES - length[k], length[k], parity[k]);',
        "      end",
        "    end",
        '    if (failed != 0) $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);',
        '    else $display("SCAN SHIFT PASS: %0d chains", CHAINS);',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("description")
    parser.add_argument("work")
    parser.add_argument("--netlist", help="the level's netlist (6_final.v); written from the database if left out")
    parser.add_argument("--models", nargs="*", default=[], help="macro models and hardened blocks' netlists")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    description = json.load(open(args.description))

    # Ports of the stitched database, and its netlist unless one is given
    written = os.path.join(work, "netlist.v")
    ports_file = os.path.join(work, "ports.txt")
    with open(os.path.join(work, "netlist.tcl"), "w") as stream:
        stream.write(NETLIST_TCL.format(database=os.path.abspath(args.database), netlist=written, ports=ports_file))
    run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(work, "netlist.tcl")], os.path.join(work, "netlist.log"))
    ports = ports_of(ports_file)
    netlist = os.path.abspath(args.netlist) if args.netlist else written
    if not os.path.isfile(netlist):
        sys.exit(f"scan_shift.py: no netlist {netlist}")

    models = [os.path.abspath(m) for m in args.models]
    cells = cell_models([netlist] + models, work)
    bench = testbench(description, ports, description["design"], work)

    # Build and run
    build = os.path.join(work, "obj")
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "--top-module", "scan_shift_tb", "-j", str(args.threads), "--Mdir", build,
         bench, netlist, cells, *models], os.path.join(work, "verilator.log"))
    result = subprocess.run([os.path.join(build, "Vscan_shift_tb")], capture_output=True, text=True, cwd=work)
    output = result.stdout + result.stderr
    with open(os.path.join(work, "shift.log"), "w") as stream:
        stream.write(output)
    print(output.strip())
    if result.returncode or "SCAN SHIFT PASS" not in output or "SCAN SHIFT FAIL" in output:
        sys.exit(1)


if __name__ == "__main__":
    main()

# Washita-DBF

Washita-DBF is the digital beamformer of one 16-element subarray. Four hardened partitions
(`dbf_partition`) split each element's complex stream into 16 subbands with a polyphase
filter and an FFT, weight every subband sample for two beams and add their four elements.
The top (`washita_dbf`) adds the four partitions, turns both beams back into time samples
with one time-shared IFFT and synthesis filter, and sends one 16-bit I/Q beam sample every
other cycle. It runs at 1.0625 GHz in ASAP7 with 28 SRAM macros, AHB-Lite configuration
on `hclk` and an IEEE 1149.1 TAP for March C- BIST.

![Placed top level](runs/top_place_04.png)

The picture is the top's placement (run `top_place_04`): the four partitions at the
corners, the band library and synthesis history macros in the centre column, the top's
logic around them.

The specification is [doc/specification.rst](doc/specification.rst), the ports,
registers and latencies are in [doc/interface.rst](doc/interface.rst), the review of the
plan is [doc/design_review.rst](doc/design_review.rst), the test plan is
[doc/verification.rst](doc/verification.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/).

## Status

The design is not signed off. Both levels have their full RTL, the bit-exact model, the
testbench, constraints in every mode and a placed trial netlist. Clock trees, scan
stitching in the flow, routing and the whole `signoff` run are the next work. Figures
below come from the commit that carries this README unless a run is named.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, OCV | 941 ps | partition -96 ps WNS placed (before the deeper pipeline); top -10 ps placed (`TAPS` 4) | `dbf_partition_placement_taps3`, `top_place_04` |
| Throughput | 500 samples per 1,000 cycles | 500 | bench `test=workload` |
| Band switch | within 330 cycles | at most 321 in simulation, 328 by design | bench `test=band_switch` |
| BIST of all 28 macros | under 40,000 cycles | 2,644 | bench `test=bist` |
| Cells (synthesis, `TAPS` 3) | partition 29,000, top 19,000 | partition 33,719; top 33,771 (`TAPS` 4) | `dbf_partition_synthesis`, `top_place_04` |
| SLVT share | at most 28% | partition 23.6% placed; top 28.4% at synthesis | as above |
| Partition floorplan | 1.2:1 at 54% routed | 1.2:1, 51.8% placed | `dbf_partition_placement_taps3` |
| Top floorplan | 1.5:1, channels under 12 um | 1.5:1, 10 um channels | `top_floorplan_01` |
| IR drop | top 1.9%, partition 0.5% | top 1.25% VDD, 1.44% VSS (vectorless estimate) | `top_place_04` |
| Clock insertion and skew | 595 ps, 100 ps | not built | |
| Scan chains | 8 per level, at most 1,000 flops, within 5% | stitching script exists, not in the flow | |
| Hold at FF | met | not timed with a tree | |
| Mutants | 85% of 30, 70% of 20 control | partition 27/30 and 19/20, top 29/30 and 17/20 | `make ci` |
| Coverage | 90% lines and branches | partition 99.5% and 99.4%, top 99.4% and 99.3% | `signoff --only coverage` |

Open items stand in `signoff/pending` once the whole sign-off has run at each level.

## Tools

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off; only `SIGNOFF PASS` is signed off |
| OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang` | synthesis, floorplan, placement, views |
| Verilator, Icarus Verilog | testbench, four-state and scan shift simulation |
| KLayout (`$PYTHON_EXE` has its module) | layout pictures, GDS |
| Python 3 with pytest and numpy (Debian packages) | reference model and the project's own checks |

## Test command

```
make ci
```

`.ci/run` installs the Debian packages and calls it. It runs the model tests, `signoff
run --only lock,design,bench,mutants` at both levels, the partition flow through global
placement with its flow, floorplan and early sign-off checks, and the top's synthesis
with its early sign-off. `make signoff` runs the whole sign-off at both levels.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` shared units and wrappers, `partition/`, `top/` |
| `model/` | bit-exact reference model and the coefficient package generator |
| `tb/`, `tests/` | testbenches, macro models, vectors and their generators, model tests |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl and make fragments by level, ORFS as the stage runner |
| `signoff/` | sign-off configuration of both levels and the specification's limits |
| `doc/` | specification, interface, integration notes, design review, test plan |
| `runs/` | run table and records |

# Washita-DBF

Washita-DBF is the digital beamformer of one 16-element subarray. Four hardened partitions
(`dbf_partition`) split each element's complex stream into 16 subbands with a polyphase
filter and an FFT, weight every subband sample for two beams and add their four elements.
The top (`washita_dbf`) adds the four partitions, turns both beams back into time samples
with one time-shared IFFT and synthesis filter, and sends one 16-bit I/Q beam sample every
other cycle. It runs at 1.0625 GHz in ASAP7 with 28 SRAM macros, AHB-Lite configuration
on `hclk` and an IEEE 1149.1 TAP for March C- BIST.

![Placed top level](runs/top_place_05.png)

The picture is the top's placement (run `top_place_05`): the four partitions at the
corners, the band library and synthesis history macros in the centre column, the top's
logic around them.

The specification is [doc/specification.rst](doc/specification.rst), the ports,
registers and latencies are in [doc/interface.rst](doc/interface.rst), the review of the
plan is [doc/design_review.rst](doc/design_review.rst), the test plan is
[doc/verification.rst](doc/verification.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/).

## Status

The design is not signed off. Both levels have their full RTL, the bit-exact model, two
testbenches, constraints in every mode, and a placed design with its first clock tree and
a global route without overflow. Detailed routing, GDS, scan stitching inside the flow
and the whole `signoff` run are the next work, so `signoff/pending` has no rows yet: no
whole run has produced items for it. The figures below come from commit `e032f02` and the
runs it records (`runs/runs.csv`); each names its run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 941 ps | partition +6.9 ps after global route; top +0.01 ps after global route (placement parasitics) | `dbf_partition_route`, `top_cts_01` |
| Hold at FF | met | partition +10.4 ps, top +10 ps (placement parasitics) | as above |
| Throughput | 500 samples per 1,000 cycles | 500 | bench `test=workload` |
| Band switch | within 330 cycles | at most 321 in simulation, 328 by design | bench `test=band_switch` |
| BIST of all 28 macros | under 40,000 cycles | 2,644 | bench `test=bist` |
| Cells at `TAPS` 3 | partition 29,000, top 19,000 (estimates) | partition 40,904 synthesized, top 37,130 synthesized and 39,869 after global route | `dbf_partition_pipeline`, `top_place_05`, `top_cts_01` |
| SLVT share | at most 28% | partition 15.9% placed; top 1.4% after global route | `dbf_partition_pipeline`, `top_cts_01` |
| Partition floorplan | 1.2:1 at 54% routed | 132.936 x 110.760 um, 53.9% at global route | `dbf_partition_route` |
| Top floorplan | 1.5:1, channels under 12 um, M7 | 1.5:1, 10 um channels, signals to M7 | `top_floorplan_01` |
| Clock insertion, flat | 595 ps | 596.6 ps at SS (miss), resting on a 280 ps partition budget | `top_cts_01` |
| Clock skew, flat | 100 ps | 112.7 ps at SS (miss) | `top_cts_01` |
| IR drop | top 1.9%, partition 0.5% | top 1.47% VDD, 1.43% VSS (vectorless estimate) | `top_place_05` |
| Scan chains | 8 a level, at most 1,000 flops, within 5% | 8 chains of 317 to 318 (partition) and 631 to 632 (top), shift simulation passes on all 40 | `scan_stitch_01` (copies of placed databases) |
| Scan wiring | under 3% of signal wire | 3.68% partition, 4.47% top (miss) | `scan_stitch_01` |
| Mutants | 85% of 30, 70% of 20 control | partition 27/30 and 19/20, top 29/30 and 17/20 | `make ci` |
| Coverage | 90% of lines and branches | partition 99.5% and 99.4%, top 99.4% and 99.3% | `signoff --only coverage` |

Every timing figure uses the memories' typical-only views with a 10% derate, and the
top's figures use a partition view from placement with a 280 ps clock budget in place of
its tree, so they are estimates. Known misses besides those in the table: the partition tree is 282 ps deep and skews 48
ps against the plan's 280 ps and 35 ps, shift-mode hold at the top misses by 23 ps at
SS on `hwdata` into the bridge, and detailed routing of both levels was stopped before it
finished (`dbf_partition_route`, `top_cts_01`). The cell estimates of the plan are far
below the design at the smallest allowed `TAPS`; the counts for each `TAPS` tried are in
`dbf_partition_synthesis`.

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

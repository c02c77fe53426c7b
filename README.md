# Washita-DBF

Washita-DBF is the digital beamformer of one 16-element subarray. Four hardened partitions
(`dbf_partition`) split each element's complex stream into 16 subbands with a polyphase
filter and an FFT, weight every subband sample for two beams and add their four elements.
The top (`washita_dbf`) adds the four partitions, turns both beams back into time samples
with one time-shared IFFT and synthesis filter, and sends one 16-bit I/Q beam sample every
other cycle. It runs at 1.0625 GHz in ASAP7 with 28 SRAM macros, AHB-Lite configuration
on `hclk` and an IEEE 1149.1 TAP for March C- BIST.

![Routed partition](runs/dbf_partition_route_04.png)

The picture is the routed `dbf_partition` (run `dbf_partition_route_04`, 132.936 x
110.760 um): the analysis history macros on the west edge, the weight banks in the
north-east corner and the sum memories on the south edge, with the filters, FFT and
multipliers between them. The top at global route on the same outline is in
`runs/top_route_01.png`.

The specification is [doc/specification.rst](doc/specification.rst), the ports,
registers and latencies are in [doc/interface.rst](doc/interface.rst), the review of the
plan is [doc/design_review.rst](doc/design_review.rst), the test plan is
[doc/verification.rst](doc/verification.rst), the scan and BIST procedures for the
tester are in [doc/production_test.rst](doc/production_test.rst) and the integration
notes are in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/).

## Status

The design is not signed off. The partition has been routed to GDS three times, taken
through the whole `signoff` run twice, and its last layout through the checks that had
failed. The top has been placed with its scan chains, given its
clock tree and routed globally, and its detailed route is running again after the first
one ran out of memory, so the top has no GDS or sign-off run yet. The misses of the last
runs stand in `signoff/pending` with their figures.

The RTL is frozen at commit `b177200`. A later RTL change needs a reason from a report, a
review or a failing test, and CI holds line and branch coverage at 90% at both levels.

The figures come from the runs named in the last column (`runs/runs.csv`), on the flow scripts of commit `5bad725` (partition, `dbf_partition_route_04`), `cf45990` (partition, earlier runs) and `029022e` (top, through global route).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 941 ps | partition: every mode and corner met but 4 `scan_out` ports in the functional and BIST modes (-2.4 ps); top: +0.07 ps after global route (flow SDC) | `dbf_partition_route_04` checks, `top_route_01` |
| Hold at FF | met | partition met; top +10 ps after global route (flow SDC) | `dbf_partition_route_04` checks, `top_route_01` |
| Throughput | 500 samples per 1,000 cycles | 500 | bench `test=workload` |
| Band switch | within 330 cycles | at most 303 in simulation, 328 by design | bench `test=band_switch` |
| BIST of all 28 macros | under 40,000 cycles | 2,644 | bench `test=bist` |
| Gate-level simulation | every bench run on the final netlist | partition: 22 of 22 items, BIST included | `dbf_partition_route_03` sign-off |
| Cells at `TAPS` 3 | partition 29,000, top 19,000 (estimates) | partition 40,904 synthesized, 41,636 routed; top 37,130 synthesized | `dbf_partition_pipeline`, `dbf_partition_route_04`, `top_place_05` |
| SLVT share | at most 28% | partition 16.5% routed | `dbf_partition_route_04` |
| Partition floorplan | 1.2:1 at 54% routed | 132.936 x 110.760 um, 54.1% routed | `dbf_partition_route_04` |
| Top floorplan | 1.5:1, channels under 12 um, M7 | 360.072 x 240.030 um, 10 um channels, signals to M7 | `top_route_01` |
| Clock insertion, flat | 595 ps | not measured on a routed top | |
| Clock skew, flat | 100 ps | not measured on a routed top | |
| IR drop | top 1.9%, partition 0.5% | partition 0.67% on both rails (miss; 2.70% before the denser M5 grid) | `dbf_partition_route_04` checks |
| Scan chains | 8 a level, at most 1,000 flops, within 5% | partition 8 of 495 and 496, shift simulation of the final netlist passes; top 8 of 651 and 652 (placed) | `dbf_partition_route_04`, `top_route_01` |
| Scan wiring | under 3% of signal wire | partition 3.46% routed (miss) | `dbf_partition_route_04` |
| Clock tree of the partition | port registers within 47 ps of their mean, clock slew 60 ps at TT | met | `dbf_partition_route_04` checks |
| Mutants | 85% of 30, 70% of 20 control | partition 27/30 and 19/20, top 29/30 and 17/20 | `make ci` |
| Coverage | 90% of lines and branches | partition 99.5% and 99.4%, top 99.4% and 99.3% | `make ci` |

Every timing figure uses the memories' typical-only views with a 10% derate. The cell
estimates of the plan are far below the design at the smallest allowed `TAPS`; the
counts for each `TAPS` tried are in `dbf_partition_synthesis`.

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

`.ci/run` installs the Debian packages and calls it. It runs the model tests, the
four-state reset check, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the partition flow through global placement with scan stitched and its flow,
floorplan and early sign-off checks, and the top's synthesis with its early sign-off.

`make signoff` builds both levels from a clean checkout to GDS at 8 threads, writes the
partition's and the top's hand-off views, and then runs `signoff run` on the partition
and the top together with the project's own checks: flat timing of the whole die in
`sta` (`make flat-timing`), the scan checks and shift simulation of each level's final
netlist (`make scan-partition scan-top`), the top's target check (`make targets-top`),
the partition's floorplan and scan targets and the four-state check. The summary is in
`build/signoff/summary.txt`. `make partition-eco` and `make top-eco` repair timing on a
routed database as a stage of its own.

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

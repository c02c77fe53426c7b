# Washita-DBF

Washita-DBF is the digital beamformer of one 16-element subarray. Four hardened partitions
(`dbf_partition`) split each element's complex stream into 16 subbands with a polyphase
filter and an FFT, weight every subband sample for two beams and add their four elements.
The top (`washita_dbf`) adds the four partitions, turns both beams back into time samples
with one time-shared IFFT and synthesis filter, and sends one 16-bit I/Q beam sample every
other cycle. It runs at 1.0625 GHz in ASAP7 with 28 SRAM macros, AHB-Lite configuration
on `hclk` and an IEEE 1149.1 TAP for March C- BIST.

![Routed top with the partitions merged](runs/top_route_02.png)

The picture is the routed top's merged GDS up to M7 (run `top_route_02`, 360.072 x
240.030 um): the four partitions at the corners with their macros, the centre column
with the band library and the synthesis memories, and the library broadcast on M7
running north to south through it. The routed partition alone (132.936 x 110.760 um)
is in `runs/dbf_partition_route_05.png`.

The specification is [doc/specification.rst](doc/specification.rst), the ports,
registers and latencies are in [doc/interface.rst](doc/interface.rst), the review of the
plan is [doc/design_review.rst](doc/design_review.rst), the test plan is
[doc/verification.rst](doc/verification.rst), the scan and BIST procedures for the
tester are in [doc/production_test.rst](doc/production_test.rst) and the integration
notes are in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/).

## Status

The design is not signed off. The partition is: its fifth layout, rebuilt from a clean
checkout stage by stage as `make signoff` runs them, ends its whole `signoff` run with
`SIGNOFF PASS dbf_partition` (run `dbf_partition_route_05`), though its scan wiring
misses our own 3% target. The top has been routed to GDS once with that partition
merged, and went through one sign-off run, flat timing and the scan checks before its
own ECO round; it fails them on the items in the table. `make signoff` has not yet run
through in one piece. Every miss stands in `signoff/pending` with its figure.

The RTL is frozen at commit `b177200`. A later RTL change needs a reason from a report, a
review or a failing test, and CI holds line and branch coverage at 90% at both levels.

The figures come from the runs named in the last column (`runs/runs.csv`): the
partition on the flow scripts of commit `ddbc108` (`dbf_partition_route_05` and its
third ECO round), the top on those of commit `029022e` with that partition merged
(`top_route_02`, before the top's ECO round), and the flat clock figures from the top's rebuild on the signed-off partition's views (`top_route_03`, commit `9272f88`, also before its ECO round).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS with OCV | 941 ps | partition +1.8 ps in every mode; top -6.9 ps on 7 IFFT endpoints and -140 ps on 32 `scan_out` ports in `func` and `bist` (miss) | `dbf_partition_route_05`, `top_route_02` sign-off |
| Hold at SS and FF | met | partition +10.0 ps; top -63.6 ps at SS, -44 ps at FF on partition `sum_data` into the adder tree (miss) | same |
| Slew, capacitance, fanout | met | partition met; top 31 pins over the slew limit, worst 0.72 ns (miss) | same |
| Throughput | 500 samples per 1,000 cycles | 500 | bench `test=workload` |
| Band switch | within 330 cycles | at most 303 in simulation, 328 by design | bench `test=band_switch` |
| BIST of all 28 macros | under 40,000 cycles | 2,644 | bench `test=bist` |
| Gate-level simulation | every bench run on the final netlist | 22 of 22 items at the top, BIST included | `top_route_02` sign-off |
| Cells at `TAPS` 3 | partition 29,000, top 19,000 (estimates) | partition 40,904 synthesized, 41,668 routed; top 37,049 synthesized, 42,091 routed | `dbf_partition_route_05`, `top_route_02` |
| SLVT share | at most 28% | partition 16.5%, top 1.6% | `make targets-top` on `top_route_02` |
| Partition floorplan | 1.2:1 at 54% routed | 132.936 x 110.760 um, 54.2% routed | `make partition-targets` on `dbf_partition_route_05` |
| Top floorplan | 1.5:1, channels under 12 um, M7 | 360.072 x 240.030 um, channels of 9.91 to 10 um, nothing routed above M7 | `make targets-top` on `top_route_02` |
| Clock insertion, flat | 595 ps | 472.3 ps at the latest sink, SS | `make flat-timing` on `top_route_03` |
| Clock skew, flat | 100 ps | 139.4 ps at SS, 134.5 ps at FF (miss): the top's own registers spread 113.3 ps and sit 35 ps ahead of the partitions' (204.3 ps in `top_route_02`, on a 280 ps budget view) | same |
| IR drop | top 1.9%, partition 0.5% | partition 0.38% (VDD) and 0.32% (VSS); top not measured, the check stopped on its supply sources (miss) | `dbf_partition_route_05`, `top_route_02` sign-off |
| Scan chains | 8 a level, at most 1,000 flops, within 5% | partition 8 of 495 and 496, top 8 of 651 and 652 with 982 lockup latches; shift simulation of the final netlists passes on all 40 chains | `make scan-partition scan-top` |
| Scan wiring | under 3% of signal wire | partition 3.29%, top 6.55% (misses) | `make scan-partition` on `dbf_partition_route_05`, `make scan-top` on `top_route_03` |
| Hold buffers | counted | partition 1,311 from the flow and 17 from the ECO round | `dbf_partition_route_05` |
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
the top's supply sources on its M9 straps (`make top-sources-check`), the partition's floorplan and scan targets and the four-state check. The summary is in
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

# Washita-DBF

Washita-DBF is the digital beamformer of one 16-element subarray. Four hardened partitions
(`dbf_partition`) split each element's complex stream into 16 subbands with a modified
DFT bank (a polyphase filter with two windows half a block apart and two FFTs), weight
every subband sample for two beams and add their four elements. The top (`washita_dbf`)
adds the four partitions, turns both beams back into time samples with one time-shared
IFFT and a transposed synthesis filter, and sends one 16-bit I/Q beam sample every
other cycle. It runs at 1.0625 GHz in ASAP7 with 28 SRAM macros, AHB-Lite configuration
on `hclk` and an IEEE 1149.1 TAP for March C- BIST.

![Routed top of the current RTL](runs/signoff_09.png)

The picture is the routed top of the current RTL after its last ECO round in run
`signoff_09` (418.392 x 278.910 um), drawn by `make top-picture TOP_VARIANT=eco_test
TOP_PICTURE_STAGE=6_final` from that round's final database: the four partitions at the
corners with their six memories each, drawn in their orientation, the top's four
memories in the centre column, and the top's cells coloured by unit. The ports are red. The routed top of release 1.0, on the first banks' smaller die, is
`runs/release_1_0.png`.

The specification is [doc/specification.rst](doc/specification.rst), the ports,
registers and latencies are in [doc/interface.rst](doc/interface.rst), the review of the
plan is [doc/design_review.rst](doc/design_review.rst), the test plan is
[doc/verification.rst](doc/verification.rst), the scan and BIST procedures for the
tester are in [doc/production_test.rst](doc/production_test.rst) and the integration
notes are in [doc/integration.rst](doc/integration.rst). Runs are recorded in
[runs/](runs/).

## Status

Release 1.0 is commit `1e44d2a`. The RTL has changed at both levels since, in three ways,
at commit `93a56e6`:

- Both filter banks are modified DFT banks: two analysis windows half a block apart, one
  real value a window and subband, and a synthesis bank that is their transpose. With
  unit weights on one element a beam gives that element's white-noise input back 38.5 dB
  clean at `TAPS` 3 (39.3 and 39.4 dB at 4 and 5) in the top-level bench, where the first
  banks gave 8.5 dB.
- A BIST run stopped by `trst_n` or by a `BIST_CTRL` scan no longer leaves a false fail
  bit.
- The TAP loads its instruction and `BIST_CTRL` on the falling `tck` edge in Update-IR
  and Update-DR.

The new banks need a second FFT and twice the analysis products, so the partition
synthesizes to 63,983 cells, 1.56 times the planned 41,000 (the sign-off's size check,
which leaves buffers out, still passes), and takes a 155.928 x 130.2 um outline (20,302
um²). The outline goals of both levels follow these outlines: 20,700 um² for the
partition and 118,800 um² for the top (design review B2).

The latest `make signoff` is `signoff_09`, from a clean checkout of commit `ea1564a` at
12 threads (`runs/signoff_09.rst`). It ran one stage target at a time, as the make orders
them, with later commits pulled into the same checkout: `213715c` before the top's tree,
`c75faba` for the test-mode ECO round's own check, report and GDS (run again on that
round's routed database), and `6c779ec` for the top's checks. The top's checks judged the
test-mode round's database, the make's own final database.

- Partition: `SIGNOFF PASS dbf_partition`, 28 checks passing. Its scan, floorplan,
  memory via and four-state checks pass.
- Top: `SIGNOFF OPEN washita_dbf`, 28 checks passing, with `drc` alone open on its
  'tool:' row, once `signoff run --record` had renewed the top's recorded figures from
  this run (the make's own sign-off had read `record` open as well). Setup (+10.5 ps at SS), hold (+9.2 ps at FF), port skew (35.9 ps at
  SS, 27.7 ps at FF, against 47.1 ps), clock slew (31.5 ps), slews, `rtl` and the drop
  (1.33% and 1.07%) pass. Of the top's own checks, flat timing fails on skew alone, and
  scan wiring and the target check fail on scan wiring; the supply source check and the
  BIST sequence pass.

The top's tree step `cts_ports.tcl` moves each port register more than 15 ps from the
registers' mean at SS or FF, with its neighbours, below a tap of its own, fed through
repeaters where its source is far. The latest port register is a gated reorder register
(`u_reorder/pair_p[1]`), which the step leaves on its gate, 11 ps inside the limit at SS.

The misses that stand are in `signoff/pending`:

| Item | Figure | Cause |
|---|---|---|
| Top drc | 2,708 `M4.W.3` markers | the command does not take the partitions' nested memories' pins |
| Flat clock skew | 137.7 ps at SS against 100 ps | the top's registers reach 501.4 ps (a lockup latch of the top's chains), the partitions' start at 363.7 ps |
| Top scan wiring | 6.59% against 3% | the 64 crossing links from the south ports are 3.8% alone |

The drc row is open because the command cannot judge the nested memories. `signoff_09`
reads 2,708 `M4.W.3` markers and no other marker that drc judges, and `make
top-drc-trace` traces every one to a supply via pad on a partition's memory pin, in all
four instances and over every partition memory type (as the 2,506 of `signoff_03` and the
2,956 of `signoff_01`). `make partition-memory-vias` finds all 4,244 such pads inside a
memory supply pin.

No script or patch of an earlier ECO was dropped with the new layout: every ECO step of
the earlier runs (`ECO_CLOCK_DETOUR`, `ECO_PARTITION_BALANCE`, `pin_buffers.tcl`) is still
part of the flow, on or off as the release notes list.

The RTL was frozen at commit `b177200`. A later RTL change needs a reason from a report, a
review or a failing test, as the three above had, and CI holds line and branch coverage at
90% at both levels.
The retiming flops at the scan outputs are inserted by the flow, not the RTL.

The figures below come from `signoff_09` (the partition's make run and checks, and the
top's checks on its test-mode ECO round, `runs/signoff_09.rst`), except where a row names
the benches of commit `93a56e6`.
Run rows are in `runs/runs.csv`.

| Target | Specification | Measured (`signoff_09` unless named) | Check |
|---|---|---|---|
| Core clock at SS with OCV | 941 ps | partition +6.2 ps, `scan_out` +24.4 ps; top +10.5 ps in `func` and `bist`; flat timing +6.2 ps | sign-off `slack`, `make flat-timing` |
| Hold at SS and FF | met | partition +10.0 ps in every mode; top +9.2 ps at FF and +15.3 ps at SS in every mode; flat timing +3.0 ps at FF | sign-off `slack`, `make flat-timing` |
| Other clocks and modes | `hclk` 250 MHz, `tck` 50 MHz, shift and capture at 100 MHz, BIST at core speed | met at both levels | sign-off `slack`, `sdc` |
| I/O budgets and port skew | west 375 ps, east 425 ps, AHB 2.0 ns, south 40% | met at both levels; port skew 29.6 ps (partition) and 35.9 ps at SS, 27.7 ps at FF (top) against 47.1 ps | sign-off `clocks` |
| Clock pin slew at TT | 60 ps | partition 18.3 ps, top 31.5 ps | sign-off `clocks` |
| Slew, capacitance, fanout | met | met at both levels; worst slew 0.284 ns at SS at the top against 0.32 ns | sign-off `electrical` |
| Beam with unit weights | its element's signal, error 30 dB down for white noise | 38.5, 39.3 and 39.4 dB at `TAPS` 3, 4 and 5 in the bench of `93a56e6` (300 rms; the model gives 38.3, 39.4 and 39.5 on its own noise), against 8.5 dB with the first banks | bench `test=reconstruct`, `make model-test` |
| Throughput | 500 samples per 1,000 cycles | 500 | bench `test=workload` |
| Band switch | within 330 cycles | 327 at worst with the command swept over all 64 phases of the frame | bench `test=band_switch` |
| BIST of all 28 macros | under 40,000 cycles, passing on the final netlist | 2,632 cycles; passes in gate-level simulation of the top's final netlist, sequence as described | sign-off `gatesim`, `make bist-sequence` |
| Cells at `TAPS` 3 | partition 41,000, top 38,000 | partition 63,983 synthesized, 64,388 placed (the size check, which leaves buffers out, passes); top 45,310 synthesized, 51,536 placed | sign-off `design`, `size`, `placement` |
| SLVT share | at most 28% | partition 14.96%, top 7.34% | `make targets-top` |
| Partition floorplan | 1.2:1 at 54%, M6, die at most 20,700 um² | 155.928 x 130.2 um (20,302 um²), 54.0% routed | `make partition-targets`, sign-off `goals` |
| Top floorplan | 1.5:1, channels under 12 um, M7, die at most 118,800 um² | 418.392 x 278.910 um (116,694 um²), channels of 9.91 to 11.40 um, nothing routed above M7 | `make targets-top`, sign-off `goals` |
| M8 and M9 | power only | no signal above M7 | `make targets-top` |
| Clock insertion, flat | 595 ps | 501.4 ps at SS, 334.2 ps at FF | `make flat-timing` |
| Clock skew, flat | 100 ps | 137.7 ps at SS (miss), 71.8 ps at FF | `make flat-timing` |
| IR drop | 3% at 1.25 times full load with a band switch running, shared: top 1.9%, partition 0.5% at that load | sign-off takes the power over the band switch's broadcast inside the stream (`broadcast_start_ns` to `broadcast_end_ns` of `test=workload`): partition 0.27% (VDD) and 0.30% (VSS) at 83.1 mW, top 1.33% and 1.07% at 385.7 mW. The drop analysis takes each partition's current at the midpoints of its M6 supply pins, and the top's grid has an M7 pair on those pins' centre lines, so much of the top's margin rests on that model (`top_ir_01`) | sign-off `power`, `ir` |
| Scan chains | 8 a level, at most 1,000 flops, within 5% | partition 8 of 713 to 732 with 65 lockup latches; top 8 of 690 and 691 with 980; shift simulation passes on all 40 chains | `make scan-partition scan-top` |
| Scan wiring | under 3% of signal wire | partition 2.72%; top 6.59% (miss) | same, `make targets-top` |
| Hold buffers | counted | partition 363, 344, 59 and 42 (placement, tree, global route, ECO round); top 163, 1,179, 147 and 84 (placement, tree, functional and test-mode rounds) | flow logs |
| Mutants | 85% of 30, 70% of 20 control | partition 96.7% and 90%, top 96.7% and 85% | sign-off `mutants` |
| Coverage | 90% of lines and branches | partition 99.6% and 99.5%, top 99.3% and 99.2% (the design's own bench) | sign-off `coverage` |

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

`make signoff` builds both levels from a clean checkout to GDS at 12 threads (`FLOW_THREADS`) and writes the
partition's and the top's hand-off views. The partition's checks run beside the top's
flow at 3 threads, and the top's once it is built. Together they are `signoff run` on
each level and the project's own checks: flat timing of the whole die in
`sta` (`make flat-timing`), the scan checks and shift simulation of each level's final
netlist (`make scan-partition scan-top`), the top's target check (`make targets-top`),
the top's supply sources on its M9 straps (`make top-sources-check`), the partition's floorplan and scan targets, its grid vias on its memories' pins (`make partition-memory-vias`), the four-state check, and the gate-level BIST runs against the BIST description (`make bist-sequence`). The summary is in
`build/signoff/summary.txt`. `make partition-eco` and `make top-eco` repair timing on a
routed database as a stage of its own, and a round whose input, constraints, scripts and
settings are unchanged since it last finished is not run again. The partition's stages
follow ORFS's file dates, so a stopped `make signoff` resumes at the partition's first
unfinished stage, but the top's stages after synthesis run again each time, since they
use ORFS's `do-` targets. The round repairs and places in one session and
routes in another, which starts again from the pre-route database when the router stops
with DRT-1231 (a pin without access point), after moving the blocked cell. `make
top-eco-swap` then mends the functional round's remaining setup misses by
threshold-voltage swaps alone, which keep placement and route, and `make top-eco-test`
runs a second round at the top in the test modes (`flow_test.sdc`: test mode at 1, scan
enable free) on the swapped result and then times sign-off's functional mode
(`func.sdc`) again, as the last stage of the top in `make signoff`.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` shared units and wrappers, `partition/`, `top/` |
| `model/` | bit-exact reference model and the coefficient package generator |
| `tb/`, `tests/` | testbenches, macro models, vectors and their generators, model tests |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl and make fragments by level, ORFS as the stage runner |
| `signoff/` | sign-off configuration of both levels and the specification's limits |
| `doc/` | specification, interface, integration notes, design review, test plan, production test |
| `doc/generated/` | chain descriptions of both levels (`make scan-description`) and the BIST description (`make bist-description`) |
| `scripts/` | scan shift simulation, BIST description and its check against the testbench |
| `runs/` | run table and records |

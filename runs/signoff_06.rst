signoff_06: make signoff of the modified DFT banks with the tree, grid and top route fixes
=========================================================================================

``make signoff FLOW_THREADS=13`` in a fresh clone of ``142738c`` with an empty build
folder, started at 17:00. It stopped at 00:05 on the top's test-mode round, whose result
misses the functional setup by 82.2 ps (below). It is the first ``make signoff`` with the chain end latch
clocking that may hang from a tree net, M5 straps every 1.35 um in the partition, and no
timing repair at the top's global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - partition to global route, detailed route
     - 17:22, 17:44
     - global route -18.1 ps before repair, no overflow; violations by pass 21,766,
       3,706, 2,906, 86, 5, 5, 0 (22 min, 22.8 GB)
   * - partition ECO round, views
     - 18:05, 18:06
     - 51 hold buffers; its own timing -4.2 ps on the eight ``scan_out`` ports after
       routing, 0 violations
   * - top to global route
     - 18:22
     - 1,411 hold buffers at the tree; global route 479,609 um, no overflow, no crash
   * - top detailed route
     - 20:57
     - violations by pass 20,456, 3,116, 2,284, 183, 59, 26, 18, 1, 1, 0 (2 h 34 min,
       23.9 GB); the fifth pass ran on one thread for about 30 min
   * - top ECO round
     - 23:16
     - -55.1 ps to +1.8 ps in the round's own timing before routing, 242 cells new or
       resized, 538 nets rerouted; the route stopped once on DRT-1231, and its second try
       routed clean at -83.2 ps
   * - top test-mode round
     - 00:05
     - test-mode hold -27.6 ps at FF repaired, routed clean at +2.7 ps; its check of the
       functional SDC then stopped the make (``eco_check.tcl: the round's result fails
       flow.sdc: setup -82.2 ps, hold 4.3 ps``)

Partition
---------

The partition's sign-off was run by hand on the run's build while the top ran
(``signoff run signoff/dbf_partition.toml --out build/signoff/p06 -j 2``, 56 min). It
gives ``SIGNOFF FAIL dbf_partition``: 24 passed, failed ``ir`` and ``clocks``, open
``slack``, ``goals`` and ``record``. The ``ir`` failure is only the pending row, which
no longer has a miss under it and is removed.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff_05
     - signoff_06
   * - ``slack``, ``scan_out`` at SS
     - -17.2 ps
     - -3.5 ps, 6 of 115 output endpoints; every register path and hold met (hold
       +9.8 ps at FF)
   * - ``ir`` at 83.1 mW, band switch in the stream
     - VSS 0.515% (miss)
     - VDD 0.27%, VSS 0.30%, against 0.5%
   * - ``clocks``, clock slew at TT
     - met
     - 67.3 ps against 60 ps at the eight chain end latches (miss)
   * - gatesim, equiv, lvs, drc, electrical, crossings, coverage, mutants
     - pass
     - pass
   * - cells, cell area, wire
     - 63,983 synthesized, 8,483 um²
     - 63,983 synthesized, 64,420 placed, 8,478 um², 241,729 um, 54.0% of the core

Check lines are in ``runs/excerpts/signoff_06_partition.txt``.

The grid change did what it was meant to. With M5 straps every 1.35 um the VSS drop under
the south clock buffers fell from 0.515% to 0.30%.

The chain end latch change did not. ``cts_post.tcl`` aimed the latches 40 ps ahead of the
port registers' mean (278.2 ps in the tree step's estimate), but the port budgets count
from the mean of every register (263.9 ps), so the aim was only 25 ps ahead of it. The
choice that came closest was to hang the latches straight on
``clknet_5_4_0_core_clk_regs``, a mid-tree net with 24 loads and 43 um from the latches.
Routed, the latches came 15 ps ahead of the mean (212 ps against 227 ps at SS), which
leaves ``scan_out`` 3.5 ps short, and the long wire gave their clock pins 67.3 ps of
slew. The script now aims from the mean of every register and drops any choice with
over 40 ps of slew at the latches (``1f07487``). On this run's placement the tree step
then hangs them behind a BUFx6f from ``clknet_3_0_0_core_clk_regs``, 39.5 ps ahead of the
mean with 13.8 ps of slew, and setup and hold after the step stay at -0.16 and +10.01 ps.
A routed trial of the change, from the tree step above, was started beside the top's ECO
round and stopped at its first routing pass, since the two routers together left 6 GB of
the machine's 47 GB free. The change is first judged routed in the next ``make
signoff``.

Top
---

Synthesis gave 45,552 cells. With no timing repair at global route there was no crash,
and global routing ended with no overflow over 479,609 um. The tree step inserted 1,411
hold buffers (715 in ``signoff_03`` on the earlier RTL). The detailed route reached 0
violations after ten passes.

The ECO round read the routed top at -55.1 ps on 62 endpoints and -7.4 ps of hold at FF
in its own timing, sized it to +0.4 ps, repaired hold to +10.0 ps and ended at +1.8 ps
before routing. Its route stopped on DRT-1231 at a history write-data register of the
synthesis filter and started again from the pre-route database.

The round's database was judged by hand while the test-mode round ran, with ``signoff run
signoff/washita_dbf.toml --out build/signoff/t06e -j 2 -D
final=build/washita_dbf/results/asap7/washita_dbf/eco --only
slack,clocks,electrical,power,ir``. The ``ir`` check stopped at once: the ``[power]``
sources were still the bump points of the 360.072 x 240.030 um die, and the first lay on
no M9 wire. ``bump_sources.tcl`` wrote them again from this run's partition LEF, and
``check_sources.tcl`` finds all 846 on an M9 wire of this top (the old set had 252 of
252 VSS points off the wires). ``ir`` then ran on its own with the new points
(``--out build/signoff/t06ir --only ir``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the first ECO round
   * - ``slack``
     - setup -83.2 ps at SS in ``func`` and ``bist`` on 7 endpoints
       (``u_beam_synth/u_filter/lane_sum[0][1]`` to ``result_i[15]``); hold misses in
       ``shift`` and ``capture`` (-26.8 ps at FF on ``hwdata`` to the AHB bridge), which
       the test-mode round repairs by design
   * - ``ir`` at 385.3 mW
     - VDD 2.46% against 1.9% at ``u_part3`` (336.1, 69.1) um; VSS 1.82%
   * - ``electrical``
     - 54 pins over the slew limit at SS, worst 0.85 ns at the test clock mux
   * - ``clocks``
     - port skew 47.2 ps at TT and 49.1 ps at FF against 47.1 ps
       (``scan_retime_u_part1_5``); clock slew 86.8 ps at TT at
       ``u_tap/u_status_sync/meta[14]``
   * - ``power``
     - pass; 385.3 mW over 39,221 to 39,469 ns, each partition counted at 83.1 mW

The setup miss comes from the round itself. Its ``repair_design`` put a BUFx2
(``u_beam_synth/u_filter/wire16784``) beside its driver at x = 256.7 um, while the
inverter and the result registers that it feeds sit at the east edge near x = 415.3 um.
Routed, the buffer drives 44.7 fF at 0.25 ns of slew, and the inverter behind it takes
181 ps. The round judged the new nets on placement estimates and read +1.8 ps. The
test-mode round times setup only in the test modes, so the miss stays in the final
database. A later round on the routed parasitics, or a size floor for long-wire
buffers, would be the next step; neither has been tried.

The make stopped there with error 2, as ``top-eco-test`` is meant to when its result
misses the functional timing. So ``make signoff`` wrote no top hand-off views and ran none
of its checks: the sign-off of both levels, flat timing, ``make scan-top``, ``make
targets-top``, ``make top-sources-check``, ``make partition-memory-vias``, ``make
bist-sequence`` and the four-state check. The partition figures above come from the hand
runs on the same build.

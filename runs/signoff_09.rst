Run signoff_09: both levels rebuilt, the top's tree with port registers at the mean
==================================================================================

``make signoff``'s stages at 12 threads in a clean checkout of ``ea1564a``, pulled to
``213715c`` before the top's tree, to ``c75faba`` for the test-mode round's check and to
``6c779ec`` for the top's checks. A clean checkout of ``ea1564a`` had read port skew
47.6 ps at FF in ``func`` and ``bist`` against 47.1 ps (12 of 181 port registers over,
the latest ``scan_retime_u_part3_3``). ``213715c`` adds the tree step ``cts_ports.tcl``,
which moves port registers more than 15 ps from the registers' mean at SS or FF below
taps of their own.

The stages ran one target at a time, as ``make signoff`` orders them. The partition's
stages, its hand-off and its checks (at 3 threads, beside the top's flow) ran at
``ea1564a``; the partition's inputs are the same at ``213715c``. From ``c75faba`` on,
the ECO scripts' key differs from the one that the partition's round and the
functional round were built with, so a later make in this checkout would run those
rounds again; the changed reads come after each round writes its database.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis to detailed route
     - 63,983 cells synthesized; detailed route 0 violations in 27 min
   * - ECO round
     - routed clean in its own timing: setup +6.2 ps, hold +0.6 ps (BC)
   * - checks (``make partition-checks``, 3 threads)
     - ``SIGNOFF PASS dbf_partition: 28 passed``; scan, targets, memory vias and the
       four-state check pass

Top
---

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis, placement
     - 5,762 flops; 163 hold buffers at the placement repair
   * - tree
     - the port step: 7 taps for 35 port registers, 15 repeaters; 1,342 hold buffers in
       the design after the tree's repair, setup -20.6 ps there
   * - global route
     - no overflow, 15.80% of resources, 481,296 um
   * - detailed route
     - 20,235, 2,950, 2,322, 136, 18, 1, 1 and 0 violations in 1 h 37 min at 12 threads,
       24.8 GB

The port registers about the mean of all the top's registers, from the tree step's
own report on placement estimates (ps; excerpt
``runs/excerpts/signoff_09_top_route_clocks.txt``):

.. list-table::
   :header-rows: 1

   * - Tree
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
   * - as built, before the port step
     - -40.2
     - +51.1 (``scan_retime_u_part3_6``)
     - -20.3
     - +53.2 (``scan_retime_u_part3_6``)
   * - after the port step
     - -23.7
     - +27.4 (``u_reorder/pair_p[1]``, gated)
     - -12.5
     - +18.9

The south retiming flops of the east partitions had hung on one 125 um wire along the
south margin from a repair buffer in the centre column. They now take four repeaters
from a higher tree net (``clknet_1_0_0_core_clk``), and the west ones five from the
element registers' trunk.

``signoff run --only clocks`` on the detailed route's database (``-D stage=5_route``,
553 s) passes 38 of 38 items. Port skew of ``core_clk`` in ``func`` and ``bist`` is
35.0 ps at SS, 28.2 ps at TT and 25.6 ps at FF against 47.1 ps. At every corner the latest is
``u_beam_synth/u_reorder/pair_p[1]``, a gated register that the step leaves on its gate.
Clock pin slew is 44.2 ps at TT against 60 ps.

Functional ECO round and swap stage
-----------------------------------

The round split 2 clock leaves, moved 1 trunk sink, put 62 pin-net buffers and 147 hold
buffers in, and routed clean on its first try (4,806 s). Its rows (ps; the round's own
extraction after routing)::

    stage      setup WNS    setup TNS  count   hold WNS     hold TNS  count   slew    cap
    input          -23.6       -605.8     67      -17.6        -18.7      2     63      0
    edited         -23.6       -605.8     67      -17.6        -18.7      2     16      0
    design         -23.6       -624.0     71      -17.6        -18.7      2      7      0
    sized           -2.7         -2.7      1      -17.6        -18.7      2      7      0
    repaired        16.9          0.0      0       10.0          0.0      0      7      0
    groute          34.3          0.0      0      -25.5      -9265.6    903      0      0
    routed          10.5          0.0      0       -0.6         -0.6      2      0      0

``signoff run --only clocks`` on the round's final database (1,070 s, beside the
test-mode round) passes 38 of 38 items. Port skew in ``func`` and ``bist`` is 36.1 ps at SS,
30.0 ps at TT and 27.8 ps at FF, the latest again ``u_reorder/pair_p[1]``, and clock pin
slew is 31.5 ps at TT.

The swap stage made 0 swaps, since setup under ``flow.sdc`` was +10.5 ps, above its 5 ps
margin.

The rounds' ``routed`` rows, and the swap stage's and the test-mode round's own checks,
read the routed SPEF with ``read_spef`` and no ``-corner`` until ``c75faba``. In a
session with WC and BC loaded that times the fast corner without the SPEF's wire
capacitance, so the functional round's hold of -0.6 ps above is of that reading.

Test-mode ECO round
-------------------

The round ran at ``213715c`` on the swap stage's result, 84 hold buffers, and routed
clean on its first try (6,240 s; the session stop had ended an earlier start in its
detailed route). Its own check under ``func.sdc`` then stopped ``make top-eco-test`` on
hold -0.6 ps at two write data pins of ``u_history/g_macro[0]``, read as above; with the
SPEF read into each corner the same path reads +9.9 ps at BC. With ``c75faba`` the
check, the final report and the GDS ran again on the same routed database, and the
round's key was written as the make writes it, since the changed reads come after
``write_db``. Its report (ps)::

    stage      setup WNS    setup TNS  count   hold WNS     hold TNS  count   slew    cap
    input         1689.6          0.0      0      -36.6        -75.7      3      0      0
    repaired      1689.6          0.0      0       10.0          0.0      0      0      0
    groute        1815.0          0.0      0      -24.8      -8764.5    897      0      0
    routed        1683.4          0.0      0       -0.6         -0.6      2      0      0
    Under func.sdc: setup WNS 10.5 ps (0 endpoints), hold WNS 7.4 ps (0 endpoints)

The ``routed`` row is the one-corner reading of ``213715c``, under ``flow_test.sdc``.

Top checks
----------

``make top-handoff`` wrote the top's views, and ``make top-checks SIGNOFF_THREADS=12`` ran
at ``6c779ec`` on the test-mode round's database. Before it, ``signoff run --only
rtl,electrical`` on that database passed every item under the pending rows ``rtl`` and
``electrical``, which were then removed. The make's whole sign-off of the top (35 min)
reads::

    SIGNOFF OPEN washita_dbf (not signed off): 27 passed; open: drc, record; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``clocks``
     - port skew of ``core_clk`` in ``func`` and ``bist`` 35.9 ps at SS, 29.9 ps at TT and
       27.7 ps at FF against 47.1 ps, 0 of 181 port registers over, the latest
       ``u_reorder/pair_p[1]``; clock pin slew 31.5 ps at TT
   * - ``slack``
     - setup +10.5 ps at SS in ``func`` and ``bist``; hold +9.2 ps at FF (shift and
       capture, into ``u_request_sync/meta[1]``), +9.9 ps in ``func`` and ``bist``
   * - ``electrical``, ``rtl``
     - pass: no pin over the slew limit (worst 0.284 ns at SS); 7 of 7 items
   * - ``ir``, ``power``
     - drop 1.33% (VDD) and 1.07% (VSS) at 385.7 mW
   * - ``drc`` (open, 'tool:')
     - 2,708 ``M4.W.3`` markers; ``make top-drc-trace`` traces every one to a supply via
       pad on a memory supply pin inside a partition (u_part0 429, u_part1 1,032, u_part2
       313, u_part3 934), none over the top's memories
   * - ``record`` (open)
     - the recorded figures were still ``signoff_02``'s
   * - the rest
     - pass, ``gatesim`` 24 of 24 and ``mutants`` among them

The top's own checks: ``flat-timing`` passes setup (+6.2 ps at SS) and hold (+3.0 ps at
FF) in every mode and fails on skew alone, 137.7 ps at SS (71.8 ps at FF); the latest
register is the lockup latch ``scan_lockup_6_95`` at 501.4 ps, the partitions' start at
363.7 ps. ``scan-top`` and ``targets-top`` fail on scan wiring alone, 6.59% against 3%;
shift passes on all 40 chains (top chains of 690 and 691 flops with 980 lockup latches).
``bist-sequence`` and ``top-sources-check`` pass. With the partition's checks, ``make
checks-summary`` lists 8 of 11 passed. Excerpts: ``runs/excerpts/signoff_09_top_test.txt``.

Record
------

``signoff run --record`` on the same database (``8704be2``, 12 threads) wrote the top's
figures to ``runs/signoff.csv`` and read ``record`` with nothing left under its pending
row, which was then removed (``01432db``). The make's ``signoff-top`` at ``01432db``
(44 min, 12 threads) then reads::

    SIGNOFF OPEN washita_dbf (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

The picture ``runs/signoff_09.png`` is the test-mode round's final database, drawn by
``make top-picture TOP_VARIANT=eco_test TOP_PICTURE_STAGE=6_final``.

make signoff of ce4a5d5 from a clean checkout
=============================================

``make signoff`` in a fresh clone of commit ``ce4a5d5`` with an empty build
folder, at 12 threads (``FLOW_THREADS``), from 15:10 to 20:35 (5 h 25 min; make
exits 2, since checks failed). It is the first ``make signoff`` with the
partition's memory clock buffers (``CTS_TAP_BUFFERS``, on since ``3242fa7``).
Partition runs at 3 threads (``dbf_partition_scan_01`` and the run before it)
shared the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - partition to global route, detailed route
     - 15:26, 15:45
     - violations by pass 13,684, 2,119, 1,614, 81, 6, 5, 5, 0
   * - partition ECO round, views
     - 15:59, 16:03
     - tree stage 213 hold buffers, ECO round 12
   * - top to global route, detailed route
     - 16:28, 17:42
     - global route 430,282 um, no overflow; violations by pass 18,123, 2,981,
       2,055, 130, 7, 3, 0
   * - top ECO round, test-mode round
     - 18:32, 19:16
     - 54 and 234 hold buffers
   * - sign-off and project checks
     - 20:35
     - ``runs/excerpts/signoff_03_*.txt``

Results
-------

``SIGNOFF PASS dbf_partition`` (29 passed) and ``SIGNOFF FAIL washita_dbf``
(26 passed; failed ``clocks`` and ``record``; open ``electrical`` and ``drc``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_02``
     - ``signoff_03``
   * - partition setup, hold (sign-off)
     - +1.8, +10.0 ps
     - +9.2, +10.1 ps
   * - partition clock skew, port skew, IR drop
     - 81.8 ps, 39.2 ps, 0.38%
     - 31.6 ps, 16.3 ps, 0.30%
   * - partition cells placed, cell area, wire
     - 41,685, 5,550 um², 162,901 um
     - 40,952, 5,497 um², 159,970 um
   * - top setup, hold (sign-off)
     - +6.1, +9.7 ps
     - +1.1, +6.3 ps
   * - top clock slew at TT
     - 39.2 ps
     - 105.3 ps (limit 60)
   * - top slews over the limit at SS
     - 34 pins, worst 0.88 ns
     - 27 pins, worst 0.83 ns
   * - top drc ``M4.W.3`` markers
     - 2,956
     - 2,506
   * - top IR drop, wire, cells placed
     - 1.67%, 350,519 um, 41,414
     - 1.67%, 363,591 um, 42,573
   * - flat skew at SS, FF
     - 119.6, 88.5 ps
     - 124.6, 66.2 ps
   * - flat insertion at SS
     - 498.9 ps
     - 485.9 ps
   * - scan wiring, partition and top (check as run)
     - 3.29%, 5.04%
     - 3.32%, 4.91%

Flat timing meets setup and hold in every mode (SS setup +1.1 ps, FF hold
+1.9 ps) and fails skew at SS only. The partitions' registers arrive at 361.2 to
438.0 ps (mean 411.1) over the four instances, the top's at 399.9 to 485.9 ps
(mean 439.2). The partition's own spread fell to half, and the top's from 97.5
to 86.0 ps, but the partitions now sit 28 ps ahead of the top's mean, against
the views the top's tree was balanced to, so the flat figure did not improve.

The new failure is the top's clock slew at TT: 11 sinks over 60 ps, worst
105.3 ps at ``scan_lockup_0_189/CLK``, all on leaf nets of the output reorder
buffer's entries 29, 0 and 11 near (197, 22) um. The slew is nearly the same at
SS, TT and FF, so it is wire: leaf ``clknet_2_2__leaf`` of entry 29 has 11 loads
in a 24 x 12 um box and 108 um of route (57 um in ``signoff_02``), and leaf
``clknet_3_4__leaf`` of entry 0 has 96 um for a 20 x 7 um box. The detours were
already in the functional ECO round's database. They are not yet mended; a
scripted reroute of clock nets over twice their box, after the ECO round, is the
fix to try first.

``record`` failed on the top's wire (3.7% over ``signoff_02``'s) and excepted
endpoints (1,500 against 1,516), both following from the new partition views.
The partition's figures were recorded from this run (``signoff run --record`` on
its build, ``SIGNOFF PASS``); the top's stay ``signoff_02``'s until it passes.

With the retiming flops' D counted as scan loads (``6e62fc4``), the same top
database reads 6.74% of scan wiring (22,997 um of 340,992 um) and not 4.91%.

The project checks passed ``bist-sequence``, ``top-sources-check``,
``partition-targets``, ``partition-memory-vias`` and ``fourstate``, and failed
``flat-timing`` (skew at SS), ``scan-partition`` and ``scan-top`` (wiring) and
``targets-top`` (the same two wiring figures). Since the top failed, the hand-off
views, the chain descriptions and the BIST description stay ``signoff_02``'s.

.. image:: signoff_03.png

``make top-drc-trace`` on this run's drc markers traced all 2,506 ``M4.W.3``
markers to supply via pads on the memory supply pins inside the partitions
(``u_part0`` 148, ``u_part1`` 630, ``u_part2`` 1,205, ``u_part3`` 523; over
``fakeram_256x64`` 2,054, ``fakeregfile_64x64`` 232 and ``fakeregfile_32x46``
220), none elsewhere, so the ``tool:`` row stands.

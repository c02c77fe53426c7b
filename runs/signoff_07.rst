Run signoff_07: make signoff of ab52970, resumed by stage
===========================================================

``make signoff FLOW_THREADS=12`` in a clean checkout of commit ``ab52970``, with its
build folder inside the checkout. It was stopped once by the end of a session, in the
top's detailed route, and resumed with the make's own targets in the same checkout.
Only that detailed route ran twice, both times from the same global route:

.. list-table::
   :header-rows: 1

   * - Steps
     - Commit of the checkout
     - How they ran
   * - partition synthesis to global route
     - ``ab52970``
     - ``make -j1 ORFS_THREADS=12 partition-synth ... partition-grt`` by hand, then
       ``make signoff`` found them up to date
   * - partition detailed route, ECO round, hand-off, checks; top synthesis to global
       route
     - ``ab52970``
     - ``make signoff``
   * - top detailed route (again from its global route, after the stop), top ECO round
     - ``67d1ac0`` (only the ECO scripts differ from ``ab52970``: the 30 ps setup margin
       and a buffer chain for each load of ``12d1109``)
     - ``make -j1 ORFS_THREADS=12 top-route top-eco top-eco-test``
   * - top test-mode ECO round
     - ``67d1ac0``
     - stopped in its detailed route (below)
   * - top checks on the functional round's database, top hand-off
     - ``e32e871`` (pending rows only)
     - the make's check targets with ``TOP_FINAL_VARIANT=eco``, ``signoff run`` with
       ``-D final=`` on that round, two checks at a time
   * - top swap stage, test-mode ECO round (again, from the functional round)
     - ``036b554`` (the swap stage and the round's check under ``func.sdc`` are new;
       the round's own scripts are those of ``67d1ac0``)
     - ``make -j1 ORFS_THREADS=12 top-eco-swap top-eco-test``
   * - top checks and hand-off on the test-mode round, the make's own final database
     - ``036b554``, then ``0d401de`` (pending rows only)
     - the make's check targets, two checks at a time, beside another run's detailed
       route

The partition's checks in the make read ``SIGNOFF OPEN dbf_partition``: 27 checks pass
and only ``record`` was open. ``signoff run --record`` on the same build (``-j 3``) then
wrote the partition's figures, and failed only on the stale pending row, which is now
removed (``runs/excerpts/signoff_07_partition_record.txt``). ``signoff run -j 12`` on the
same build with that row gone reads ``SIGNOFF PASS dbf_partition: 28 passed``
(``runs/excerpts/signoff_07_partition_pass.txt``).

Top flow
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - grid above M6 (M7 pairs on the partitions' supply pin centre lines, 2.0 um M8,
       seven 2.0 um M9 straps a bump column)
     - built at the floorplan without error
   * - tree, global route
     - 1,345 hold buffers at the tree; no overflow (15.7% of resources)
   * - detailed route
     - 0 violations in 1 h 59 min at 12 threads, 25.0 GB
   * - functional ECO round
     - 1 trunk sink moved, 61 pin-net buffers (22 in six chains for ``test_mode``), 164
       repeaters, 984 cells resized, 152 hold buffers; routed clean on the third try
       (DRT-1231 twice on scan flops' SE pins, each blocked cell moved), 60 min
   * - test-mode ECO round
     - hold repaired before routing; its detailed route stood at 189, 160 and 160
       violations (138 M2 spacing) after passes of 22 minutes each and was stopped,
       since its sign-off could no longer finish in the session

The functional round's rows (ps; the round's own extraction after routing):

::

    stage      setup WNS    setup TNS  count   hold WNS     hold TNS  count   slew    cap
    input          -51.3      -1065.7     85      -20.1       -145.6     21     70      0
    edited         -51.3      -1065.7     85      -20.1       -145.6     21     22      0
    design         -51.3      -1065.7     85      -20.1       -145.6     21      7      0
    sized           18.8          0.0      0      -20.1       -145.6     21      7      0
    repaired        30.0          0.0      0       10.0          0.0      0      7      0
    groute          30.0          0.0      0      -32.9      -3207.8    596      1      0
    routed          -4.6        -12.8      4       -7.8       -109.9     18      1      0

Setup lost 34.6 ps from global route to the routed extraction even with the 30 ps
margin, on IFFT twiddle registers that the round resized. The slew pin that stands
(``wire16978/A``, 0.388 ns at SS) is the far end of a net from ``wire14486`` that routes
281.6 um round a partition for 148 um between its pins: repair_design saw placement
estimates and put its long-wire buffer beside the far load.

Top sign-off
------------

By hand on the functional round before the top's checks (``--only``; excerpt
``runs/excerpts/signoff_07_top_eco.txt``): port skew 41.1 ps at SS and 39.6 ps at FF
against 47.1 ps, clock pin slew 31.3 ps at TT, and the drop VDD 1.33% and VSS 1.07% at
385.3 mW over the band switch window, all passing, so the ``clocks`` and ``ir`` pending
rows were removed.

The top's whole sign-off on the functional round (``signoff run -D final=... -j 10``,
46 minutes) reads::

    SIGNOFF FAIL washita_dbf (not signed off): 23 passed; failed: rtl, levels; open: drc, slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack`` (open)
     - setup -4.6 ps at SS in ``func`` and ``bist``, 4 endpoints; hold -1.5 ps at FF in
       ``func`` and ``bist``, -36.7 ps at FF in ``shift`` and ``capture``
   * - ``electrical`` (open)
     - ``wire16978/A`` at 0.388 ns at SS
   * - ``drc`` (open, 'tool:')
     - 2,664 ``M4.W.3`` markers, not traced
   * - ``record`` (open)
     - the top's figures are still the first banks'
   * - ``rtl`` (failed, not on the pending list then)
     - 160 of 5,483 registers' next states differ and 320 RTL registers have no
       partner, all in the IFFT's input delay lines (``u_ifft_feed`` ``delay_re`` and
       ``delay_im``, ``u_ifft/u_stage1`` ``line_re`` and ``line_im``). Synthesis keeps each
       such array as two flat register vectors of half its words, so the check pairs
       registers by name with the wrong words. ``gatesim`` (24 of 24, ``test=workload``
       among them) and ``equiv`` pass on the same netlist. This was the first ``rtl``
       check of the current RTL's top.
   * - ``levels`` (failed)
     - it read the partition's ``--record`` run, which had failed on the stale record row
   * - ``clocks``, ``ir``, ``gatesim``, ``equiv``, ``lvs``, ``routing``, ``goals`` and the rest
     - pass: port skew 41.1 ps, clock slew 31.3 ps, drop 1.33% and 1.07% at 385.3 mW,
       2,632 BIST cycles

With the ``rtl`` row added and the partition passed, a second whole run
(``--out build/signoff/top07b -j 10``) reads ``SIGNOFF FAIL washita_dbf: 23 passed;
failed: levels; open: rtl, drc, slack, electrical, record``. Its ``levels`` check again
read ``build/signoff/p07rec/report.json``, the partition's ``--record`` run, and not the
passing run in ``build/signoff/dbf_partition``. With ``p07rec`` moved out of
``build/signoff``, ``signoff run --only levels`` passes
(``runs/excerpts/signoff_07_top_second.txt``). A third whole run then (``--out build/signoff/top07c -j 14``) reads::

    SIGNOFF OPEN washita_dbf (not signed off): 24 passed; open: rtl, drc, slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The top's own checks: ``flat-timing`` fails on skew (126.0 ps at SS, 80.9 ps at FF) and
on the misses above, ``scan-top`` and ``targets-top`` fail on scan wiring (6.70%), and
``top-sources-check`` and ``bist-sequence`` pass. ``make checks-summary`` therefore
fails. Excerpts: ``runs/excerpts/signoff_07_top.txt``.

The chain descriptions and the BIST description in ``doc/generated`` were written from
the functional round's final databases and netlists; the test-mode round adds 61 hold
buffers on scan and crossing paths and changes no chain order.

Closing stages on the functional round
--------------------------------------

The functional round was taken up again one session later, with the make's targets at
``036b554``, since its route had left setup 4.6 ps short and the test-mode round had been
stopped.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - swap stage (``vt_swap.tcl``, ``flow.sdc``, the round's SPEF)
     - two cells to SLVT (``u_ifft/u_twiddle/place13090`` BUFx5,
       ``u_multiply_ri/_3890_`` NAND2x1); setup -4.6 to +12.3 ps in the round's timing,
       hold unchanged; no cell moved, no net rerouted
   * - test-mode ECO round
     - 61 hold buffers, 117 nets rerouted; detailed route 225, 160, 160, 7, 3, 3, 0
       violations over seven passes (the sixth a stubborn-tiles pass), 85 min at 12
       threads. The earlier attempt had been stopped during the third pass, which is the
       one that takes most of them out.
   * - round's check under ``func.sdc``
     - setup +9.8 ps, hold +2.5 ps. Under ``flow.sdc`` it would have failed: scan
       enable, free there, reaches the south retiming flops' SE pins 7.8 ps short of hold,
       a path that no sign-off mode times, so the check now reads sign-off's functional
       mode.

The round's rows (ps)::

    stage      setup WNS    setup TNS  count   hold WNS     hold TNS  count   slew    cap
    input         1664.1          0.0      0      -36.6        -72.0      7      1      0
    repaired      1664.1          0.0      0       10.0          0.0      0      1      0
    groute        1816.7          0.0      0      -32.9      -3553.6    672      0      0
    routed        1657.7          0.0      0       -0.7         -0.9      2      1      0
    Under func.sdc: setup WNS 9.8 ps (0 endpoints), hold WNS 2.5 ps (0 endpoints)

The make's top checks on the test-mode round (``signoff-top`` at ``-j 8``, 66 minutes,
beside ``signoff_08``'s detailed route) read::

    SIGNOFF FAIL washita_dbf (not signed off): 24 passed; failed: slack; open: rtl, drc, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

``slack`` failed only because nothing was left under its pending row: setup +9.8 ps at
SS in ``func`` and ``bist``, hold +10.0 ps at FF and +13.2 ps at SS in every mode. With
the row removed (``0d401de``), a second whole run reads::

    SIGNOFF OPEN washita_dbf (not signed off): 25 passed; open: rtl, drc, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``slack``
     - setup +9.8 ps at SS, +225.4 ps at FF (``func``, ``bist``); hold +10.0 ps at FF,
       +13.2 ps at SS in every mode
   * - ``clocks``, ``ir``
     - port skew 41.0 ps, clock pin slew 31.3 ps; drop 1.33% (VDD) and 1.07% (VSS) at
       385.3 mW
   * - ``electrical`` (open)
     - ``wire16978/A`` at 0.388 ns at SS, as before
   * - ``drc`` (open, 'tool:')
     - 2,664 ``M4.W.3`` markers again with signoff 1.6d, the same count as the functional
       round's
   * - ``rtl`` (open)
     - the same 160 registers of the IFFT's delay lines
   * - ``gatesim``, ``equiv``, ``lvs``, ``routing``, ``mutants`` and the rest
     - pass; 51,433 placed cells, 6,964.2 um2 of cells

The top's own checks: ``flat-timing`` passes setup (+6.2 ps at SS) and hold (+2.5 ps at
FF) in every mode and fails on skew alone (125.8 ps at SS, 80.8 ps at FF); ``scan-top``
and ``targets-top`` fail on scan wiring (6.70%); ``top-sources-check`` and
``bist-sequence`` pass; ``top-handoff`` ran. Excerpts:
``runs/excerpts/signoff_07_top_test.txt``.

The picture ``runs/signoff_07.png`` is the test-mode round's final database, drawn by
``make top-picture TOP_VARIANT=eco_test TOP_PICTURE_STAGE=6_final``.

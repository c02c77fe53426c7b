Release 1.0: make signoff from a clean checkout
===============================================

``make signoff`` in a fresh clone of commit ``1e44d2a`` (release 1.0), with its
own empty build folder, at 12 threads (``FLOW_THREADS``), started at 18:42 and
ended at 00:55 (6 h 13 min; make exits 2, since checks failed). Small runs at 2 to 3 threads and CI shared the
machine. The layout picture is ``runs/release_1_0.png``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - partition to global route, detailed route
     - 18:56, 19:21
     - violations by pass 13,879, 2,155, 1,717, 84, 3, 3, 0, as in ``signoff_01``
   * - partition ECO round, views
     - 19:35, 19:40
     - routed setup +3.4 ps, hold +6.8 ps, as in ``signoff_01``
   * - top to global route, detailed route
     - 20:03, 21:54
     - violations by pass 17,308, 2,995, 2,291, 99, 11, 11, 0
   * - top ECO round
     - 22:57
     - ``DRT-1231`` on the first try, second try 434, 283, 293, 18, 0; routed setup
       +6.8 ps, hold -2.6 ps at FF on 1 endpoint
   * - top test-mode round
     - 23:40
     - test-mode hold -12.0 to +1.0 ps (43 buffers); under ``flow.sdc`` setup +6.1 ps,
       hold +1.0 ps
   * - hand-off views, sign-off and project checks
     - 23:44, 00:55
     - summary in ``runs/excerpts/release_1_0_summary.txt``

Sign-off
--------

``SIGNOFF PASS dbf_partition``, 29 passed (setup +1.8 ps, hold +10.0 ps, die
14,724 um²). ``signoff run --release`` on the same partition database also gave
``SIGNOFF PASS dbf_partition``, 29 passed.

``SIGNOFF FAIL washita_dbf``, 26 passed (``runs/excerpts/release_1_0_top.txt``).
``slack`` passes in every mode and corner. ``clocks`` fails only because its
pending row (port skew) no longer covers a failure: the beam output registers'
leaf closed port skew, and the command asks for the row to go. It was removed
after the run (``3f90a30``), and ``signoff run --only clocks`` on the release
database then passed. ``record`` fails on the recorded hold figure of the top
(-10.2 ps recorded, +9.7 ps now), which must be recorded again. ``electrical``
(34 slews at SS, worst 0.88 ns at the test clock mux) and ``drc`` (the ``tool:``
row) stay open. Since the top is not signed off, ``signoff run --release`` of the
top cannot pass and was not run.

Project checks: ``flat-timing`` fails on skew only, 119.6 ps at SS (top registers
401.4 to 498.9 ps, partition registers 379.4 to 462.2 ps), with hold met in
every mode; ``scan-partition`` (3.29%), ``scan-top`` (5.04%) and ``targets-top``
fail on scan wiring only. ``bist-sequence``, ``top-sources-check``,
``partition-targets``, ``partition-memory-vias`` and ``fourstate`` pass.

Open after this run: the top's slews, flat skew, scan wiring of both levels, the
recorded hold figure, and the drc ``tool:`` row.

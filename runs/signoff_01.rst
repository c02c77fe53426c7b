make signoff from a clean checkout
==================================

``make signoff`` in a fresh clone of commit ``0ca722c``, with its own empty
build folder, at 8 threads (``FLOW_THREADS``), started at 02:59. It runs
each level's flow stage by stage, the hand-off views, and then the sign-off
of both levels with the project's own checks (``make signoff-checks``, whose
summary is ``build/signoff/summary.txt``). Other runs shared the machine
until 08:00 (the ECO rounds of ``top_eco_05``, CI and sign-off runs).

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synthesis to global route
     - 03:14
     - no overflow, 226,724 um; hold buffers 331 at placement, 853 after the tree, 110 at global route
   * - detailed route
     - 03:43
     - violations by pass 13,879, 2,155, 1,717, 84, 3, 3, 0 (26 min)
   * - ECO round
     - 04:04
     - routed setup +3.4 ps and hold +6.8 ps (input -11.6 and +5.0 ps), 0 route violations, 991 s
   * - hand-off views
     - 04:05
     - register clock means 189.61 ps SS, 151.20 ps TT, 131.53 ps FF

The partition's flow repeats ``dbf_partition_route_05`` up to its ECO round,
whose route now runs in a session of its own and ended 1.8 ps better in
setup (+3.4 ps against +1.6 ps).

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - synthesis to global route
     - 04:28
     - no overflow, 417,242 um; hold buffers 162, 1,018 and 76, as in ``top_route_04``
   * - detailed route
     - 06:47
     - violations by pass 17,495, 3,028, 2,317, 193, 30, 7, 7, 0 (2 h 15 min)
   * - ECO round
     - 08:19
     - ``DRT-1231`` on its first route try, as in ``top_eco_05``; the second try
       routed from the pre-route database, violations by pass 442, 304, 310, 32,
       4, 4, 0 (1 h 12 min); routed setup +5.5 ps, hold +0.7 ps, 33 slews, the
       same figures as ``eco6`` in ``top_eco_05``
   * - hand-off views
     - 08:21
     - LEF, Liberty a corner each, GDS, netlist, SPEF and SDC

Both levels' flows thus ran from a clean checkout to GDS and hand-off views
in one piece, in 5 h 22 min. ``make signoff-checks`` then began.

Sign-off
--------

``signoff run signoff/dbf_partition.toml -j 8`` (excerpt in
``runs/excerpts/signoff_01_partition.txt``): ``SIGNOFF PASS dbf_partition``,
28 passed, setup +1.8 ps and hold +10.0 ps in every mode, in 12 minutes.

``signoff run signoff/washita_dbf.toml -j 8`` (excerpt in
``runs/excerpts/signoff_01_top.txt``): ``SIGNOFF OPEN washita_dbf``, 26
passed, every failure on a pending row, in 27 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup +5.5 ps in every mode; hold met at SS, -11.2 ps at FF in ``shift`` and
       ``capture`` on 6 endpoints (request synchronizer)
   * - electrical
     - 33 slews at SS, worst 0.90 ns (``test_mode`` at the test clock mux)
   * - clocks
     - port skew 47.14 ps against 47.06 ps, 3 ``beam_data`` registers
   * - drc
     - 2,956 ``M4.W.3`` markers in the partition footprints (``tool:`` row)

``gatesim`` (22 of 22), ``equiv``, ``lvs``, ``ir``, ``crossings``, ``mutants``,
``coverage`` and the rest pass.

The project's checks (summary in ``runs/excerpts/signoff_01_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``
     - failed: skew 119.9 ps at SS (top registers 400.8 to 498.4 ps, partitions
       378.6 to 462.0 ps), 88.7 ps at FF; insertion 498.4 ps; setup and hold met in
       ``func`` and ``bist``; hold -20.2 ps SS and -11.2 ps FF in ``shift``, -19.0
       and -11.2 ps in ``capture`` (excerpt ``signoff_01_flat_timing.txt``)
   * - ``scan-partition``
     - failed on scan wiring only, 3.29%; shift simulation passes on 8 chains
   * - ``scan-top``
     - failed on scan wiring only, 5.05%; shift simulation passes on 40 chains
   * - ``targets-top``
     - failed on scan wiring of both levels; SLVT 3.00% top, 16.49% partition, chains
       651 to 652 and 495 to 496
   * - ``top-sources-check``, ``partition-targets``, ``partition-memory-vias``, ``fourstate``
     - passed

The run ended at 09:14, 6 h 15 min in all. Every failure stands on a row of
``signoff/pending``, whose figures now come from this run. No layout picture
was drawn from this run; the top's layout is that of ``top_route_04`` with
the ECO round of ``top_eco_05`` (same hold buffer counts and ECO figures).


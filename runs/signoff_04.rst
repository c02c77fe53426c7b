make signoff of 16883a5, stopped in the top's detailed route
============================================================

``make signoff`` in a fresh clone of commit ``16883a5`` with an empty build
folder, at 12 threads, from 21:36 to 01:20, when it was stopped. It was the
first ``make signoff`` with the partition's chain reorder (``SCAN_REORDER``)
and, at the top, with the pin buffers (``TOP_PIN_BUFFERS=1``) and the clock
leaf split of the ECO round (``ECO_CLOCK_DETOUR``). Trials of ``top_eco_07``
at 2 to 3 threads shared the machine until 23:05.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - partition to global route, detailed route
     - 21:55, 22:17
     - violations by pass 13,590, 2,105, 1,587, 82, 6, 2, 2, 0
   * - partition ECO round, views
     - 22:35, 22:40
     - tree stage 213 hold buffers, ECO round 6; chain reorder: link cost 4,243 um,
       3,420 um after ordering and moving 501 flops
   * - top to global route
     - 23:00
     - 259 port buffers, 35 ``test_mode`` buffers in 6 chains, 460 partition pins
       buffered, 64 spaced nets; 433,962 um, no overflow; 174 hold buffers
   * - top detailed route
     - stopped at 01:20
     - violations by pass 20,059, 3,429, 2,592, 290, 42, 30, 16, 15

Why it was stopped
------------------

From the 5th pass on, each pass took 12 to 21 minutes on nearly one thread
and removed almost nothing (``signoff_03``: 7, 3, 0). With the router's
default of 64 passes, and the two ECO rounds (1 h 35 min) and the checks
(1 h 20 min) still ahead, the run could not end within the session.

The router's report after the 5th pass lists 30 violations in two places:

* 10 at the south-west corner of ``u_part2``, near (5.3, 4.2) um: spacing and
  shorts between the spaced-rule scan nets ``scan_retime_u_part2_1_d``,
  ``scan_retime_u_part2_6_d`` and ``scan_retime_u_part0_5_d``, the nets of
  ``u_elem_input``, and the partition's edge;
* 20 in the output reorder buffer's clock area, (192 to 201, 10 to 18) um, on
  the root nets of entries 0, 2, 18, 19, 21, 25 and 26 and the history
  buffer's nets, where ``signoff_03``'s leaves had detoured.

The first place comes from the pin buffers' spaced nets, so
``TOP_PIN_BUFFERS`` is off again and the top's slews stay open.

Partition
---------

The partition's stages had ended, so its sign-off and checks were run on this
build after the stop, with the targets that ``make signoff-checks`` runs
(``signoff-partition``, ``scan-partition``, ``partition-targets``,
``partition-memory-vias``, at 4 threads beside ``top_eco_07``'s routed round).
All four passed: ``SIGNOFF PASS dbf_partition`` (29 passed, ``record``
included).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_03``
     - ``signoff_04``
   * - setup, hold (sign-off)
     - +9.2, +10.1 ps
     - +8.4, +10.0 ps
   * - clock skew, port skew, IR drop
     - 31.6 ps, 16.3 ps, 0.30%
     - 30.5 ps, 16.3 ps, 0.30%
   * - cells placed, cell area, wire
     - 40,952, 5,497 um², 159,970 um
     - 40,951, 5,497 um², 159,115 um
   * - scan wiring (``make scan-partition``)
     - 3.32%
     - 2.80% (4,233 um of 150,995 um)
   * - chains
     - 495 and 496 flops, 75 lockup latches
     - 485 to 505 flops (4.0% apart), 75 lockup latches

The partition repeats ``dbf_partition_scan_01`` (2.80%, 159,120 um), which
ran the same scripts from the placement repair. Excerpt:
``runs/excerpts/signoff_04_partition.txt``.

Not run
-------

The top's ECO rounds, hand-off, sign-off and flat timing, and the project
checks that need the top, did not run. The hand-off views and test
descriptions stay ``signoff_02``'s.

Partition clock tree: memory clock buffers inside the rows
==========================================================

``dbf_partition_cts_01`` gave each memory a clock buffer of its own and took
the partition's register spread from 76.1 to 34.4 ps at global route, but its
sign-off failed IR drop by a hair: 0.50271% against 0.5% at
``macro_clock_2_buffer``, placed at the end of a 12 um row segment beside its
memory. The drop along that row read 3.5 mV at the buffer, 0.8 mV 2 um further
in and 0.3 mV at 4 um, so the rail end carried the buffer's current alone.

Change
------

``cts_post.tcl`` now places each memory clock buffer 5 um into the rows, away
from the macro's pin edge, before it is measured and legalised. With that,
``CTS_TAP_BUFFERS`` is on by default.

Run
---

The partition was built with the change and the option on, from the
``signoff_02`` database's inputs at 12 threads (clone of ``ee8b44b`` with the
change, 09:35 to 10:38). Synthesis, floorplan and detailed placement repeat
``signoff_02``'s exactly (``3_5_place_dp.odb`` has the same SHA-1). The tree
stage, however, started from ``3_5_place_dp.odb`` and not from the placement
repair's ``3_6_place_repair_timing.odb`` as ``make signoff`` does: that file
was a copy from ``signoff_02``'s build, older than the rebuilt detailed
placement, so ORFS copied ``3_5_place_dp.odb`` over ``3_place.odb`` (line
``cp .../3_5_place_dp.odb .../3_place.odb`` in the run's log). The run
therefore leaves out the placement stage's setup repair, and its figures
stand for the tree change only, not for a ``make signoff``. The hand-off views
were written, and ``signoff run signoff/dbf_partition.toml`` was run on the
result at 4 threads (excerpt in ``runs/excerpts/dbf_partition_cts_02_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff_02``
     - ``dbf_partition_cts_01``
     - ``dbf_partition_cts_02``
   * - Sign-off verdict
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF FAIL``, ``ir``
     - ``SIGNOFF PASS``, 29 passed
   * - IR drop (worst rail)
     - 0.38%
     - 0.503%
     - 0.296% (VSS at a memory); memory clock buffers 0.7 to 1.3 mV
   * - Clock skew, latency (sign-off, SS)
     - 81.8 ps, 206.1 ps
     - not kept
     - 41.5 ps, 201.2 ps
   * - Port skew
     - 39.2 ps
     - not kept
     - 16.5 ps
   * - Setup, hold
     - +1.8 ps, +10.0 ps
     - +9.7 ps, +10.1 ps
     - +9.0 ps, +9.0 ps
   * - Detailed route, violations by pass
     - 13,879, 2,155, 1,717, 84, 3, 3, 0
     - 13,614, 2,035, 1,788, 89, 4, 3, 3, 0
     - 13,381, 2,098, 1,617, 80, 6, 6, 0
   * - Hold buffers (placement, tree, global route, ECO)
     - 331, 853, 110, 17
     - not kept
     - 331, 661, 72, 44
   * - Cell area, placed cells, wire, power
     - 5,550 um², 41,685, 162,901 um, 47.84 mW
     - 5,498 um², n/a, 159,980 um, 47.67 mW
     - 5,503 um², 41,176, 160,312 um, 47.69 mW
   * - View registers at SS, min to max (mean)
     - 152.6 to 231.0 (189.61)
     - 129.0 to 195.7 (184.24)
     - 131.0 to 209.3 (184.36)
   * - View registers at FF, min to max (mean)
     - 107.9 to 167.6 (131.53)
     - 92.7 to 135.0 (128.42)
     - 94.4 to 139.5 (128.47)

.. image:: dbf_partition_cts_02.png

The picture is the routed partition of this run, drawn by ``make
partition-picture`` from its final database.

The view figures count every register behind the clock pin, latches too,
so they run wider than sign-off's skew. The latest register in the view sits
13.6 ps later than in ``dbf_partition_cts_01``. It was not traced; the end
latch buffer and its net are chosen in the same way in both runs.

The record in ``runs/signoff.csv`` still holds ``signoff_02``'s partition
figures, and ``record`` passed on them within its tolerances. The
``make signoff`` after this change renews them.

Scan wiring: chains ordered again on the legal placement
=========================================================

The specification holds scan wiring under 3% of signal wirelength. The
partition read 3.29% in ``signoff_02`` and 3.34% in ``dbf_partition_cts_02``,
the top 5.04%. The chains are stitched after global placement by the distance
from each QN to the next SI, but the scan check counts only the wire that an SI
adds to its launching net, and most of those nets run on to functional loads.
In ``signoff_02``'s partition, 428 of the 4,239 scan nets add nothing and 2,314
add under 1 um, while the 283 links of 3 um or more carry 1,978 um, 39% of the
5,092 um.

Change
------

``scan_reorder.tcl`` runs ahead of the clock tree (``SCAN_REORDER``, in
``cts_pre.tcl`` of both levels). It traces each chain into runs between the
elements that stay (ports, lockup latches), and ``scan_reorder.py`` orders them
by the distance from an SI to the box of the launching net's other pins. The
runs are ordered by 2-opt and segment moves with their ends fixed, then single
flops move to the cheapest link of a run on their own clock branch, in any chain,
and the runs are ordered again. A run keeps at least one flop and a chain gains or
loses at most 10 flops, so every lockup latch stays behind its own branch and the
chains stay within 5% of the longest. Synchronizer pairs move only together and
stay in their run. Placement is not touched.

Placement estimate
------------------

On ``dbf_partition_cts_02``'s detailed placement (``3_5_place_dp.odb``, which that
run's tree started from), by the scan check's half-perimeter measure:

.. list-table::
   :header-rows: 1

   * - Chains
     - Scan wire
     - Signal wire
     - Share
   * - stitched (as built)
     - 4,566 um
     - 121,386 um
     - 3.76%
   * - runs ordered again
     - 3,968 um
     - 120,787 um
     - 3.28%
   * - runs ordered and flops moved between runs
     - 3,604 um
     - 120,423 um
     - 2.99%

Every other scan target passes on the last: 75 lockup latches cover every
branch change, chains of 485 to 506 flops (4.2% apart), synchronizers intact.

Runs
----

Two runs built the tree stage and the routes at 3 threads, beside ``signoff_03``.
The first (runs ordered alone) started, like ``dbf_partition_cts_02``, from
``3_5_place_dp.odb``, since its copied build had the same timestamp fault; it
was stopped in its ECO round. The second, ``dbf_partition_scan_01``, started
from the placement repair's ``3_6_place_repair_timing.odb`` as ``make signoff``
does (``cp -p`` of that file only, no copy of ``3_5`` in the log), with the
cross-run moves. ``scan_reorder.py`` reported a link cost of 4,243 um, 3,741 um
with the runs ordered and 3,420 um after moving 501 flops. Detailed routing went
13,590, 2,105 and on to 0 violations.

.. list-table::
   :header-rows: 1

   * - Detailed route (``5_route.odb``)
     - Scan wire
     - Signal wire
     - Share
   * - ``dbf_partition_cts_02`` (3_5 placement, 12 threads)
     - 5,074 um
     - 152,036 um
     - 3.34%
   * - runs ordered alone (3_5 placement, 3 threads)
     - 4,669 um
     - 151,603 um
     - 3.08%
   * - ``signoff_03`` (3_6 placement, 12 threads)
     - 5,034 um
     - 151,844 um
     - 3.31%
   * - ``dbf_partition_scan_01`` (3_6 placement, 3 threads)
     - 4,229 um
     - 150,988 um
     - 2.80%

The routed figures fall less than the estimate (an SI inside the launching box
still needs a branch wherever the router's tree passes it by), but the share is
now under 3%. At the tree stage, ``dbf_partition_scan_01`` and ``signoff_03``
both insert 213 hold buffers and end at hold +10.0 ps, with setup +0.17 and
+0.05 ps.

The top's figure
----------------

Read on ``signoff_02``'s final top database. The scan check did not count the
32 nets from the partitions' ``scan_out`` pins to the top's retiming flops,
whose D and SI both take the bit, so it read 5.04%. With a retiming flop's D
counted as a scan load (``scan_wire.py``), the same database reads 6.92%
(22,741 um in 328,579 um):

.. list-table::
   :header-rows: 1

   * - Part
     - Nets
     - Wire
     - Share
   * - crossing chains, partition ``scan_out`` to the ports
     - 65
     - 6,269 um
     - 1.91%
   * - crossing chains, ports to partition ``scan_in``
     - 97
     - 6,215 um
     - 1.89%
   * - own chains, flop to flop
     - 3,910
     - 5,097 um
     - 1.55%
   * - own chains, lockup latch to flop
     - 984
     - 2,599 um
     - 0.79%
   * - own chains, buffered links
     - 672
     - 1,853 um
     - 0.56%
   * - own chains, flop to lockup latch
     - 984
     - 652 um
     - 0.20%
   * - own chains, ports
     - 16
     - 58 um
     - 0.02%

The crossing chains alone are 3.80%. Their 64 links run from the die's south
edge to the partitions' scan pins, which sit on each partition's south edge and
face the middle channel (y = 115 um for the south pair, 125 um for the north
pair), as the plan gives both edges. Their Manhattan distance alone is 7,774 um,
2.37% of the signal wire, and 5,222 own-chain links at the 1.07 um of two flops
in adjacent rows add at least 1.70%. With the plan's pin edges the top therefore
cannot reach 3%, whatever the order. On ``signoff_02``'s top placement the
reorder takes the half-perimeter share from 6.33% to 5.98% (own chains' link
cost 8,568 to 7,576 um, 773 flops moved, chains of 641 to 662 flops, every
other scan target passing). Its 992 runs of about five flops leave it little to
do, since the reorder buffer's 32 gated entries are interleaved and a chain
changes branch every few flops. ``SCAN_REORDER`` stays off at the top until a
top rebuild carries it.

The ECO round and the final database followed (setup +8.4 ps, hold +10.0 ps at
sign-off). On the final database ``make scan-partition`` passes every item,
scan wiring included (4,233 um of 150,995 um, 2.80%), and shifts all 8 chains of
``6_final.v``; ``make partition-targets`` passes (53.8% of the core, 16.8% SLVT,
chains of 485 to 505). ``signoff run signoff/dbf_partition.toml`` at 3 threads
passed 28 items and failed ``record`` alone: the wire length, 159,120 um, lies
2.3% below ``signoff_02``'s recorded 162,900 um, the scan wire saved being part
of it (excerpt in ``runs/excerpts/dbf_partition_scan_01_signoff.txt``).
``signoff_03``'s partition reads 159,970 um, so the record renewed from that run
takes both.

``SCAN_REORDER`` is now on for the partition. ``make signoff`` has not yet run
with it, and the figures here come from a 3-thread run, whose routing differs
from a 12-thread one.

.. image:: dbf_partition_scan_01.png

Partition: first route to GDS and first sign-off run
=====================================================

The partition was taken from its synthesized netlist (40,904 cells, run
``dbf_partition_pipeline``) to GDS on the 132.936 x 110.760 um outline, with
scan stitched inside the flow, and ``signoff run signoff/dbf_partition.toml``
was run on the result. The flow ran at 8 threads (``make ORFS_THREADS=8
partition-floorplan ... partition-final``).

Flow
----

Scan flops are swapped at the floorplan and stitched after global placement
(``flow/common/scan_stitch.tcl``): 3,962 flops in 8 chains of 495 and 496, with
71 lockup latches and 7,262 um of links by half-perimeter. The first clock tree
left every ``scan_out`` port 19 to 22 ps short in the functional mode, since
the chain end latch opens half a period after its last flop and the port keeps
60% of the period::

    scan_lockup_6_2/CLK (fall)      736.1
    scan_lockup_6_2/Q (DLLx3)       801.8
    scan_out[6] (out)               815.9   required 797.1   -18.8 ps

``cts_post.tcl`` then moved each end latch beside its port and onto a tree net
about 100 ps ahead of the registers, which took the flow's setup slack from
-22.2 to 0.0 ps after the tree. The figures of that run:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps, flow SDC)
     - Hold WNS (ps)
     - Hold buffers added
     - Notes
   * - Placement after repair
     - -14.4 (``scan_out``)
     - 
     - 336
     - 
   * - Clock tree and repair
     - 0.0
     - +9.6
     - 1,010
     - registers 157 to 308 ps at SS, mean 250 ps
   * - Global route and repair
     - +0.035
     - +10.0
     - 158
     - 16.5% of tracks, 225,969 um, no overflow
   * - Detailed route
     - 
     - 
     - 
     - 12,940, 1,816, 1,243, 53, 4, 1, 1, 0 violations in 59 minutes, 14.5 GB
   * - Final
     - 
     - 
     - 
     - no antenna violation, 54 MB GDS; 77 minutes from the tree to GDS

Sign-off
--------

The whole run took 32 minutes at ``-j 6`` and ended ``SIGNOFF FAIL``: 23
checks passed, and structure, electrical, clocks, ir and record failed. Setup
slack is +8.5 ps and hold slack +5.8 ps over every mode and corner (72 items),
and DRC, LVS, equivalence, gate-level simulation of every bench run, coverage
and mutants pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - structure
     - ``test_mode`` is an unread input
     - The partition's clock gates take ``scan_en`` and it has no test clock
       mux, so the port in the plan's list is read by nothing. It is now listed
       under ``[[allow]]`` with that reason.
   * - electrical
     - 8 ``scan_out`` ports with no buffer
     - The flow buffers ports before global placement, while a tie cell still
       drove each scan output. The stitch now puts a buffer beside each pin.
   * - clocks
     - port skew 80 ps at SS against 47 ps
     - The end latches, 100 ps ahead, count as port registers, and 6 port
       registers at SS (10 at FF) sit on late leaves, up to 49.5 ps after the
       mean at FF (``u_sums.out_sof[0]``).
   * - ir
     - 2.70% on VDD and 2.76% on VSS, against 0.5%
     - The worst node is the register file ``u_sums.g_sum[0].u_macro`` (18.9 mV).
       The 6 um wide macro meets one M5 strap of each net at the 5.4 um pitch,
       so its M4 rails reach the grid through one via each. Standard cells drop
       up to 9.2 mV, below the weight banks at the east edge.
   * - record
     - no row in ``runs/signoff.csv``
     - No run had been recorded.

A second run from placement (``dbf_partition_route_03``) carries the port
buffers, a 35 ps lead for the end latches and a step in ``cts_post.tcl`` that
moves port registers more than 25 ps from their mean onto a tree net nearer it.
A denser macro grid (M5 every 1.08 um over the macros) stopped ``pdngen`` with
PDN-0179 (an unrepaired M5 channel of 17 nm under the south macros), so the grid
is unchanged and the drop stays open.

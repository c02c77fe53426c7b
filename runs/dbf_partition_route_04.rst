Partition: denser M5 grid and leaf buffers for moved port registers
====================================================================

This run takes the partition again from its synthesized netlist to GDS, with two
changes against the misses of ``dbf_partition_route_03``:

- ``pdn.tcl`` puts M5 straps every 1.08 um over the macros (a macro grid with no
  halo, joined to M4 and M6) and every 2.7 um over the core instead of 5.4 um.
- ``cts_post.tcl`` gives the port registers that it moves for port skew a
  ``BUFx12f`` leaf buffer beside them on the chosen tree net, and counts 25 ps
  for it when choosing the net. The chain end latches lead by 42 ps.

The flow ran at 8 threads, from the floorplan to GDS in 85 minutes, beside the
top's detailed route.

Flow
----

The tree step moved 18 port registers below 13 leaf buffers; the registers then
spread from 211.8 to 293.1 ps at SS with a mean of 251.9 ps. The end latches
landed at 219.3 ps against a target of 203.5 ps. The flow added 333 hold buffers
at placement, 863 after the tree and 73 at global route, and the flow's setup
slack after global route was -1.9 ps on ``scan_out[0]`` (-7.2 ps in the run
before). Detailed routing converged in 56 minutes (13,993, 2,088, 1,514, 47, 1,
1, 0 violations), with a peak of 14.7 GB.

Checks
------

For lack of time only the checks that had failed were run
(``signoff run signoff/dbf_partition.toml --only
slack,ir,clocks,electrical,structure``). The whole run is still to be made on
this database.

.. list-table::
   :header-rows: 1

   * - Item
     - ``dbf_partition_route_03``
     - This run
   * - ``ir``, VDD and VSS
     - 2.70% and 2.76%
     - 0.672% and 0.673% (limit 0.5%), worst at ``u_sums.g_sum[1].u_macro``
   * - ``clocks:slew/*/TT``
     - 127 ps on 15 pins
     - met
   * - ``slack:hold/*/FF``
     - -7.6 ps on 10 paths
     - met
   * - ``slack:output_setup/*/SS``
     - -2.2 ps on 3 ``scan_out`` ports
     - -2.4 ps on 4
   * - electrical, structure
     - met
     - met

On the final database, ``make partition-targets`` passes (54.1% of the core,
16.5% SLVT, chains of 495 and 496), the shift simulation passes on all 8 chains
of ``6_final.v``, and scan wiring is 3.46% of the routed signal wire (5,326 of
154,089 um) against 3%.

The drop is now a quarter of what it was, and its worst point is still the
south register files, which sit against the edge where the M6 pins end. The
scan output paths remain about 2 ps short: the port budget of 40% of the period
and a latch that opens half a period after its flop leave no room, so a fix
needs either more lead for the latch than port skew allows or the latch's
output retimed in the top.

Top floorplan 01: die, column and bump grid
===========================================

Run: ``make -f flow/washita_dbf/washita_dbf.mk top-floorplan`` with the partition
abstract of the partition build and the first top netlist, and ``top-ir`` on a
placed stand-in netlist with a stand-in partition abstract of the first estimate
(115 x 96 um). The partition abstract grew from 115.992 x 96.648 um to
132.168 x 110.136 um during the run, and the die followed it.

Die
---

The die height is two partition heights, the middle channel and two margins, and
the width follows from the 1.5:1 outline. What is left between the partitions is
the centre column.

.. list-table::
   :header-rows: 1

   * - Item
     - um
   * - partition
     - 132.168 x 110.136 (first abstract 115.992 x 96.648)
   * - channels (middle and beside the column)
     - 10.0
   * - margins
     - 4.32
   * - die
     - 358.452 x 238.950 (first abstract 317.952 x 211.950)
   * - centre column
     - 65.48 wide (band library 33.25, strip 32.23)
   * - middle row between lib0 and lib1
     - 62.3 high

The column alone has 9,000 um2 of rows, while the top's logic needs about
8,850 um2 at a density of 0.65 (4,600 um2 at synthesis plus 25% for scan,
repair and buffers). With the first abstract the column had 5,600 um2. The
channels and margins add 12,400 um2, so the top's logic also spreads there, and
``check_regions.tcl`` holds each area's density.

Power grid and drop
-------------------

M7 carries one pair of 0.544 um straps every 10.8 um, M8 1.6 um straps of both
rails every 5.12 um, and M9 a group of nine 1.6 um straps under each bump
column, the columns alternating between VDD and VSS every 25 um. Each rail has
24 bumps on its own 50 um array, offset by 25 um from the other.

The estimate (``ir.tcl``) feeds each bump over its 16 um pad. With nine M9 straps
a group instead of five, the drop fell only from 4.85% to 4.71% at 322 mW, so M9
is not what sets the drop. The solver takes each macro's current at one node,
which makes the partitions' figure pessimistic.

.. list-table::
   :header-rows: 1

   * - Power (stand-in netlist)
     - VDD cells
     - VDD partitions
     - VSS cells
     - VSS partitions
   * - 131 mW (activity 0.1, 25 mW a partition)
     - 0.55%
     - 1.34%
     - 0.72%
     - 1.63%
   * - 322 mW (activity 0.2, 72.5 mW a partition)
     - n/a
     - 3.89%
     - n/a
     - 4.71%

The top's share is 1.9%, so the grid holds up to about 150 mW for the whole die
(2.3 W/mm2). The workload's power is not known yet; these figures rest on
vectorless activity and an assumed partition power and are estimates.

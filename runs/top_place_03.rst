Top placement 03: routability-driven placement over the partitions
===================================================================

Run: ``make -f flow/washita_dbf/washita_dbf.mk top-place`` on the top netlist of
commit 7466a8f (33,771 cells: 25,300 logic, 5,280 flops, 3,132 buffers, 47 clock
gates) with the partition abstract of 132.168 x 110.136 um and no placement
region.

Global placement again did not converge: the overflow fell to 0.31 by iteration
670, jumped to 0.62 at the first routability step, and was still at 0.34 after
3,170 iterations. The first routability step had already found::

    [INFO GPL-0041] Total routing overflow: 1244.6770
    [INFO GPL-0042] Number of overflowed tiles: 171624 (65.22%)

The congestion model spreads each net's wire over its bounding box. Over the
partitions only M7 is free to the top, so every net whose box crosses a partition
(the element buses to ``u_part1`` and ``u_part3``, the AHB and scan nets) counts
as overflow there, which no cell movement can reduce. The placer kept inflating
cells and reverting to its snapshot.

Fix: ``GPL_ROUTABILITY_DRIVEN = 0`` for the top, and congestion is judged by
global routing of the placed design (``reports.tcl``). The same run without a
placement region (this one) shows that the region of run top_place_02 was not
the only cause there.

Top clock tree: register groups brought to one arrival
======================================================

Flat clock skew is 119.6 ps at SS (``signoff_02``). We dumped the SS clock
arrival and clock path of every top register of ``signoff_02``'s final
database (its sign-off SPEF) and grouped them by clock gate and by leaf
buffer. The top's registers spread from 401.4 to 498.9 ps, and the groups
behind the clock gates account for both ends:

.. list-table::
   :header-rows: 1

   * - Group (``signoff_02`` final, SS)
     - Registers
     - Mean, ps
   * - reorder entries 0 to 5, 7 and 18
     - 467
     - 491.1 to 493.6
   * - history BIST gates, band library write data and word gates
     - 593
     - 482.9 to 485.8
   * - free-running leaves (230 of them)
     - 2,669
     - 436.6 to 481.3
   * - filter result gate, result_i gate, coefficient gate
     - 103
     - 430.8, 413.3, 404.8

The builder pads each gated group with delay buffers but leaves them up to
45 ps either side of the free-running registers, and the partitions' registers
came 41 ps ahead of the top's. The runs below used the views of
``dbf_partition_cts_02`` and ``TOP_PIN_BUFFERS=1``, from synthesis at 12
threads (the last tree and global route at 10 threads), with the new
``cts_groups.tcl`` in the tree stage. Arrivals are at the tree stage
(placement estimates) unless named.

Moving late gates up the tree
-----------------------------

The first versions moved each gate or leaf buffer more than 8 ps late to an
earlier free-running net, and delayed the early ones with buffers. Taken from
any net within 60 um, most reorder entries chose one delay-chain net, whose
load then made them arrive 25 ps after the wanted time (a trial on
``signoff_02``'s tree-stage database). Taken only from nets up each gate's own
clock path, 20 of the entries and a history gate went onto one level-1 net
(``clknet_1_1__leaf_core_clk``) and arrived at 397 to 402 ps where 355 to
361 ps was wanted. The registers below that net came later too: the latest
register went from 512.8 to 521.0 ps, the core registers' mean from 454 to
470 ps, and hold repair in the tree stage left 1,313 buffers in the design
against 1,023 without the moves. That tree stage shared its build folder with
another run for a few minutes and was not repeated, so its figures are only a
guide. Like the two attempts in ``top_place_06``, moving gates was taken out.

Delay buffers ahead of the early groups
---------------------------------------

What stays in ``cts_groups.tcl`` (``CTS_GROUP_TAPS``, off by default) adds
delay buffers of the chains' kind ahead of each gate, leaf or partition clock
pin whose registers sit over 8 ps ahead of the free-running mean at SS, one for
each 16.5 ps. It placed 15 buffers ahead of the filter's three gates, six leaves
and two partition pins. The partitions' registers then sat at 439.6 to
445.3 ps against the free-running mean of 454.4 ps. Hold buffers in the tree
stage came to 1,023 (``signoff_02``: 1,033 with its own partition views).

``make top-clock-report`` gives these figures on placement estimates (the
global-route database of this run gives the same to 0.1 ps):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - ``signoff_02``
     - this run
   * - Top registers at SS, min to max (spread)
     - 423.2 to 514.3 (91.0)
     - 431.7 to 512.3 (80.5)
   * - Top registers at FF, min to max (spread)
     - 264.8 to 338.6 (73.8)
     - 278.8 to 339.0 (60.1)
   * - Partition registers' mean against the top's, SS and FF
     - -40.0, +3.6 ps
     - -27.9, +8.5 ps
   * - Partition clock pins' spread, SS and FF
     - 20.9, 40.7 ps
     - 5.1, 36.7 ps

At global route the overflow is 0 and the wire 433,037 um (``signoff_02``:
417,311 um). Setup repair reached +0.002 ps, but hold repair stopped at
-15.7 ps against its 10 ps margin on ``scan_lockup_0_289/D`` (RSZ-0064),
where ``signoff_02`` met the margin. The extremes of the top's spread are now
two leaves of scan retiming flops (``clkbuf_leaf_228``, ``229``, 46 and 59 ps
late) and the late reorder entries, neither of which a delay buffer can help.
At FF the two delayed partition pins arrive 35 ps ahead of the other two,
which the SS balance does not see.

Not run
-------

Detailed routing, the ECO rounds, the views and flat timing of this variant
were not run, so its effect on flat skew is judged only from these
estimates, and the detailed route of ``TOP_PIN_BUFFERS`` is still not verified.
The global route of the runs that moved gates was thrown away. Flat skew
stays open.

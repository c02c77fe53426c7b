Top placement to global route with pin buffers and the beam registers' leaf
===========================================================================

Variant ``s7``: the top's flow from the floorplan of ``top_route_04`` (same
synthesis and floorplan scripts) through global route, at 8 threads, with
three changes to the flow. It judges the slew, port skew and clock balance
fixes before detailed routing.

Changes
-------

* ``pin_buffers.tcl`` (global placement hook, after the scan stitch). The
  stock ``buffer_ports`` inserts its buffers before global placement, which
  drew them up to 120 um from their ports. They now go back beside the
  ports. ``test_mode`` gets its own buffer and a chain of buffers every 40 um
  to each load, since no repair sees a net under case analysis. Every
  partition output pin gets a buffer beside it. The 64 nets between the
  south scan ports and the partitions' scan pins must cross a partition
  (the ports are on the die's south edge and the pins face the middle
  channel), so they get a double-width rule and are kept from repair.
* ``cts_post.tcl``: when the beam output registers arrive over 15 ps ahead
  of the port registers' mean, each of their leaf nets gets one more clock
  buffer.
* ``make signoff`` takes the test-mode ECO round (``make top-eco-test``) as
  the top's last stage and final database. The round's routed result is
  timed again under ``flow.sdc`` in a session of its own
  (``eco_check.tcl``), and the stage fails if that misses setup or hold.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - ``top_route_04`` base
     - ``s7``
   * - global route overflow, wirelength
     - 0, 417,242 um
     - 0, 430,071 um
   * - setup and hold after the global-route repair
     - +0.04 ps, hold at the 10 ps margin
     - +0.02 ps, hold at the 10 ps margin
   * - hold buffers (placement, tree, global route)
     - 162, 1,018, 76
     - 1,250 after the tree, 285 at global route
   * - slew at the test clock mux (placement estimates on 5_1_grt)
     - 937 ps, 3 pins over
     - 37 ps, 0 pins over
   * - slew at ``scan_retime_u_part1_6/D`` (same)
     - 123 ps
     - 99 ps
   * - beam registers against the port registers' mean (4_cts)
     - 28.8 ps ahead (435.9 against 464.7 ps)
     - 11.1 ps ahead (453.6 ps)
   * - top registers against the partitions' (4_cts)
     - +39.9 ps SS, -3.6 ps FF
     - +38.4 ps SS, -4.5 ps FF
   * - top registers' spread (4_cts)
     - 91.0 ps SS, 73.8 ps FF
     - 85.8 ps SS, 62.9 ps FF

The figures come from the flow logs, ``make top-clock-report``
(``runs/excerpts/top_place_06_clock_arrivals.txt``) and a max-slew report in
``sta`` on placement estimates. The crossing nets' slews at sign-off rest on
their routed wire: the partition scan outputs read 0.32 to 0.41 ns at SS
(signoff_01), where a 120 um net carried 5.2 kOhm and 45 fF, so the double
width is what should cut them. That is judged only after routing.

What did not work
-----------------

Clock balance (flat skew). The tree builder balances the top's registers
against the partitions' at FF, where the two paths match (-4.5 ps), and the
top's path of buffers and clock gates then comes out 38 ps late at SS against
the partitions' wire-heavy one. A first attempt moved every clock gate and
leaf buffer on the free-running tree to the net whose arrival landed its
registers 13 ps after the partitions' mean at SS. It moved 250 of 289 groups
in one go, and each move changed the loads of the others: many leaves landed
40 to 90 ps late (for example ``clkbuf_leaf_15_core_clk_regs`` from 463.1 to
545.9 ps against an aim of 452.8 ps). It was taken out and is not in the
flow.

A second attempt (variant ``s7c``, the same placement) moved only the clock
gates whose registers sat over 20 ps from the top's mean, one at a time and
farthest first, estimating the parasitics again after each and undoing a move
that left the gate farther off. It brought 12 of 14 gates within 6 ps of the
mean (the reorder entries from +24 to +35 ps, the filter's coefficient gate
from -50 ps); the beam output gates found no net within 60 um. The top's
spread at 4_cts stayed where it was (88.7 ps SS and 64.9 ps FF, against 85.8
and 62.9 ps without it), since its extremes are not behind those gates, and
hold repair after the tree added 1,152 buffers against 538. It was taken out
too. Flat skew stays open.

Scan wiring. With a branch-change penalty of 10 um in the stitch (against 3),
the top's lockup latches fell from 984 to 588, but the links' length grew
from 11,511 to 13,619 um, so the change was not kept.

Detailed routing
----------------

Detailed routing of ``s7`` at 10 threads did not converge. Violations by pass:
21,631, 3,850, 2,873, 589, 396, 326, 261, 248, 232, 225, 224, 218, 208, 208,
208, 204, 204, 414, 311, 284, 259, 243, 240, where ``top_route_04`` reached 0
by its eighth pass (17,495, 3,028, 2,317, 193, 30, 7, 7, 0). It was stopped in
its 23rd pass, so no violation report was written and the cause is not known.
The suspects are what this variant adds to the routed area: the 64 nets on
the double-width rule, which also applies on M1 to M3 at the pins, and the 460
buffers placed against the partitions' pin clusters. The next try should put
the wide rule on M4 and above only and check pin access of the buffers beside
the partitions at global route. The ECO rounds and sign-off of this variant
were not run.

Since the route did not converge, ``pin_buffers.tcl`` was taken out of the
placement hook; the beam registers' leaf and the test-mode round stay in the
flow.

Run signoff_09: both levels rebuilt, the top's tree with port registers at the mean
==================================================================================

``make signoff``'s stages at 12 threads in a clean checkout of ``ea1564a``, pulled to
``213715c`` before the top's tree. A clean checkout of ``ea1564a`` had read port skew
47.6 ps at FF in ``func`` and ``bist`` against 47.1 ps (12 of 181 port registers over,
the latest ``scan_retime_u_part3_3``). ``213715c`` adds the tree step ``cts_ports.tcl``,
which moves port registers more than 15 ps from the registers' mean at SS or FF below
taps of their own.

The stages ran one target at a time, as ``make signoff`` orders them. The partition's
stages, its hand-off and its checks (at 3 threads, beside the top's flow) ran at
``ea1564a``; the partition's inputs are the same at ``213715c``.

Partition
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis to detailed route
     - 63,983 cells synthesized; detailed route 0 violations in 27 min
   * - ECO round
     - routed clean in its own timing: setup +6.2 ps, hold +0.6 ps (BC)
   * - checks (``make partition-checks``, 3 threads)
     - ``SIGNOFF PASS dbf_partition: 28 passed``; scan, targets, memory vias and the
       four-state check pass

Top
---

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis, placement
     - 5,762 flops; 163 hold buffers at the placement repair
   * - tree
     - the port step: 7 taps for 35 port registers, 15 repeaters; 1,342 hold buffers in
       the design after the tree's repair, setup -20.6 ps there
   * - global route
     - no overflow, 15.80% of resources, 481,296 um
   * - detailed route
     - 20,235, 2,950, 2,322, 136, 18, 1, 1 and 0 violations in 1 h 37 min at 12 threads,
       24.8 GB

The port registers about the mean of all the top's registers, from the tree step's
own report on placement estimates (ps; excerpt
``runs/excerpts/signoff_09_top_route_clocks.txt``):

.. list-table::
   :header-rows: 1

   * - Tree
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
   * - as built, before the port step
     - -40.2
     - +51.1 (``scan_retime_u_part3_6``)
     - -20.3
     - +53.2 (``scan_retime_u_part3_6``)
   * - after the port step
     - -23.7
     - +27.4 (``u_reorder/pair_p[1]``, gated)
     - -12.5
     - +18.9

The south retiming flops of the east partitions had hung on one 125 um wire along the
south margin from a repair buffer in the centre column. They now take four repeaters
from a higher tree net (``clknet_1_0_0_core_clk``), and the west ones five from the
element registers' trunk.

``signoff run --only clocks`` on the detailed route's database (``-D stage=5_route``,
553 s) passes 38 of 38 items. Port skew of ``core_clk`` in ``func`` and ``bist`` is
35.0 ps at SS, 28.2 ps at TT and 25.6 ps at FF against 47.1 ps. At every corner the latest is
``u_beam_synth/u_reorder/pair_p[1]``, a gated register that the step leaves on its gate.
Clock pin slew is 44.2 ps at TT against 60 ps.

Not yet run
-----------

At this record the functional ECO round was running. The swap stage, the test-mode
round, the top's hand-off and the top's whole sign-off have not run, and neither has
flat timing. The clocks figures above are from the detailed route. The rounds' clock
edits (``ECO_CLOCK_DETOUR``, ``ECO_TRUNK_SINKS``) may still move them.

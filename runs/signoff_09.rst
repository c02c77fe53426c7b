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

Functional ECO round and swap stage
-----------------------------------

The round split 2 clock leaves, moved 1 trunk sink, put 62 pin-net buffers and 147 hold
buffers in, and routed clean on its first try (4,806 s). Its rows (ps; the round's own
extraction after routing)::

    stage      setup WNS    setup TNS  count   hold WNS     hold TNS  count   slew    cap
    input          -23.6       -605.8     67      -17.6        -18.7      2     63      0
    edited         -23.6       -605.8     67      -17.6        -18.7      2     16      0
    design         -23.6       -624.0     71      -17.6        -18.7      2      7      0
    sized           -2.7         -2.7      1      -17.6        -18.7      2      7      0
    repaired        16.9          0.0      0       10.0          0.0      0      7      0
    groute          34.3          0.0      0      -25.5      -9265.6    903      0      0
    routed          10.5          0.0      0       -0.6         -0.6      2      0      0

``signoff run --only clocks`` on the round's final database (1,070 s, beside the
test-mode round) passes 38 of 38 items. Port skew in ``func`` and ``bist`` is 36.1 ps at SS,
30.0 ps at TT and 27.8 ps at FF, the latest again ``u_reorder/pair_p[1]``, and clock pin
slew is 31.5 ps at TT.

The swap stage made 0 swaps, since setup under ``flow.sdc`` was +10.5 ps, above its 5 ps
margin. The test-mode round, which
repairs the hold that remains, was running at this record.

Not yet run
-----------

The test-mode round, the top's hand-off, the top's whole sign-off and flat timing had
not finished at this record.

Top clock tree 01: partitions by their budget, memories and test mux tapped
===========================================================================

Run: ``make top-cts top-clock-report top-grt`` with ``ORFS_THREADS=4`` on the
repaired placement of run top_place_05 (RTL of commit 858c733), with the partition
views of run dbf_partition_placement_taps3 turned into clock views by
``partition_clock_view.py``.

The partition's register tree
-----------------------------

The first tree, built with the partition's Liberty view as written, stopped
nowhere but put the top's registers at 5,085 ps::

    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 1292 delay buffers
    cts_post.tcl: 5113 core_clk registers, mean arrival 5085.4 ps

The view comes from a partition without its own tree. Its clock pin carries the
whole clock net (1,137.6 fF at SS), and its arcs are timed from an ideal clock.
The tree builder balances the top's registers to the partitions' registers from
the view's insertion delay, and it drove the four 1.1 pF pins through the slow
macro branch. ``partition_clock_view.py`` now makes a clock view from any view whose
clock pin is heavier than 50 fF: the pin gets the input of the partition's root
buffer (BUFx12f, 2.26 fF), the insertion delay becomes the plan's 280 ps at SS
(158.5 ps at FF and 204.6 ps at TT, scaled by that buffer's delay), and every arc
of core_clk moves by it (clock-to-output and hold later, setup earlier). A view of
a partition with its tree is copied as it is. With the clock views the builder
inserted 69 delay buffers and the top's registers came out at a mean of 524 ps.
Every figure below that counts a partition's registers rests on the 280 ps budget,
not on a partition tree.

Memory and test-mux taps
------------------------

``cts_pre.tcl`` takes the six memory clock pins and the test input of the AHB clock
mux off core_clk, and ``cts_post.tcl`` hangs each on its own BUFx12f, fed from the
free-running net that arrives nearest its target: 40 ps ahead of the memory's input
registers, and for the mux the point at which the AHB registers, in test mode,
arrive at the mean of the core registers. A first version climbed the tree from
the input registers' leaf and tapped ``lib0`` below the ``wdata_clk`` gate, which
would have gated the memory clock; only nets reached from the port through
buffers now qualify. A second pass allows for the wire that the first one showed.

.. list-table::
   :header-rows: 1

   * - Clock pin (SS, placement parasitics)
     - Arrival (ps)
     - Input registers (ps)
     - Lead (ps)
   * - ``u_band_library/u_library_0/clk``
     - 470.5
     - 517.3
     - 46.8
   * - ``u_band_library/u_library_1/clk``
     - 488.5
     - 517.3
     - 28.8
   * - ``g_macro[0].u_history`` wclk, rclk
     - 500.7
     - 527.9
     - 27.2
   * - ``g_macro[1].u_history`` wclk, rclk
     - 469.7
     - 537.9
     - 68.2
   * - ``u_ahb_clock_mux/u_mux/A1`` (test input)
     - 403.4
     - target 409.2
     -

In shift mode at SS the 98 AHB registers arrive at 512.7 to 517.8 ps, 4.7 ps
ahead of the mean of the 2,585 top registers that OpenSTA clocks there (at FF 0.3
ps); the AHB branch adds 115 ps behind the mux. The other 2,528 sit behind clock
gates whose test enable holds them open, which OpenSTA passes no edge through.

Tree figures
------------

``make top-clock-report`` on the tree with repair done (latest rising arrivals, 5%
derates, placement parasitics; partitions' registers at their pin plus the budget):

.. list-table::
   :header-rows: 1

   * - core_clk, functional mode
     - SS (ps)
     - FF (ps)
   * - partition clock pins
     - 212.7 to 223.2
     - 129.9 to 150.6
   * - partition registers (budget added)
     - 492.7 to 503.2
     - 288.5 to 309.1
   * - top registers
     - 483.9 to 596.6, mean 529.9
     - 293.9 to 387.1, mean 317.8
   * - levels' means apart
     - 32.1
     - 19.1
   * - flat insertion, latest
     - 596.6
     - 387.1
   * - flat spread
     - 112.7
     - 98.6
   * - hclk registers
     - 127.1 to 132.2
     - 67.3 to 72.7

The partition pins sit inside the plan's 250 ps. The latest register, one of the
element-input flops at the west edge, arrives 1.6 ps beyond the specification's
595 ps with the 5% late derate, and the spread at SS is 12.7 ps over the 100 ps
allowed flat. Most of it is the 98 element flops: they stand in one column along
the west edge, 120 to 150 um from the column, and their leaves arrive 55 to 67 ps
after the mean. The clock gates' branches are spread by up to 40 ps on either side
of the mean (``u_result_i_gate`` early, the reorder entries late).

Two attempts to balance them did not hold. Tapping each late or early leaf buffer
and clock gate like the memories (57 of 203 register groups more than 20 ps off
the mean) spread the registers over 338 to 717 ps, because a tap on an upper net
adds its wire to every other sink there. ``-balance_levels`` is obsolete in this
tree builder::

    [WARNING CTS-0132] -balance_levels is obsolete.

The 47 clock gates sit on the macro tree with the partitions, clustered four at a
time within 258 um. Clusters of one sink within 30 um (``-macro_clustering_size 1
-macro_clustering_max_diameter 30``) crashed the tree builder::

    5# cts::TritonCTS::writeClockNetsToDb(cts::TreeBuilder*, ...)
    Command terminated by signal 11

Repair
------

The flow SDC leaves scan_en free for the hold of the shift paths. With the tree,
its input delay counts from the registers' mean (525 ps), so its fan-out to the 47
clock-gate test enables failed setup at the functional period by up to 154 ps,
although scan_en switches only at the 100 MHz of the test modes. ``flow.sdc`` now
takes its setup out (``set_false_path -setup -from scan_en``), with its hold kept.

Before repair: WNS -116.8 ps (``u_beam_synth/u_filter/result_i[4]``, whose gate's
branch arrives 115 ps before the launching registers'), worst hold -121.1 ps (the
element inputs, whose min input delay of 0 counts from the mean). After repair::

    [INFO RSZ-0051] Resized 212 instances: 38 up, 0 up match, 0 down, 174 VT
    [INFO RSZ-0032] Inserted 1315 hold buffers.
    worst slack max -0.29
    worst slack min 8.84

.. list-table::
   :header-rows: 1

   * - After the tree
     - Count
   * - clock buffers (tree, 69 delay buffers, 5 taps)
     - 597
   * - clock inverters (dummy loads)
     - 350
   * - hold buffers, placement and tree repair
     - 158 and 1,315
   * - standard cells, taps left out
     - 39,626 (346 SLVT, 0.9%)

The count is 1,626 over the limit of 38,000. Of the hold buffers, most sit on the
element inputs, which the late west-edge leaves and the 0 ps min input delay make
need 60 to 90 ps each.

Global route
------------

``make top-grt`` (the stock step, with its repair on global-route parasitics)
overflows nowhere: 18.2% of the resources to M7, 390 mm of wire. The wires cost
the multipliers of the synthesis filter up to 28 ps (98 endpoints in
``u_beam_synth/u_filter/product_high`` and ``product_low``), which repair took back::

    final |  3 |  314 |  56 |  12 |  22 | +0.0% |  0.013 | -10305.2 |  0.0 |  0 | u_beam_synth/u_ifft/u_twiddle/u_multiply_ir/high_product\[20\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 314 instances: 72 up, 0 up match, 0 down, 242 VT
    [INFO RSZ-0032] Inserted 176 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage (flow SDC, WC and BC)
     - WNS (ps)
     - Worst hold (ps)
     - Hold buffers
     - Cells
     - SLVT
   * - tree, before repair
     - -116.8
     - -121.1
     - 158
     - 38,282
     - 3
   * - tree, after repair
     - -0.3
     - +8.8
     - 1,473
     - 39,626
     - 346 (0.9%)
   * - global route, after repair
     - 0.0
     - +10.0
     - 1,649
     - 39,869
     - 560 (1.4%)

Detailed routing (``make top-route``) was started on this database at 4 threads.
Its first pass reached 70% after 43 minutes, with 8,297 violations open and 15 GB
of memory, and was stopped there::

    Completing 70% with 8297 violations.
    elapsed time = 00:42:47, memory = 15045.66 (MB).

Open
----

- The cell count, 1,869 over the limit of 38,000, and most of the hold buffers,
  follow from the late west-edge leaves of the element flops.
- The spread is not the element flops' alone. Arrivals at SS on the global-route
  database, by module (ps):

  .. list-table::
     :header-rows: 1

     * - Module
       - Registers
       - Min
       - Mean
       - Max
     * - ``u_beam_synth/u_filter``
       - 465
       - 483.9
       - 523.5
       - 570.5
     * - ``u_beam_synth/u_adder_tree``
       - 636
       - 498.2
       - 510.5
       - 549.8
     * - ``u_beam_synth/u_ifft``
       - 1,149
       - 498.4
       - 517.2
       - 596.6
     * - ``u_beam_synth/u_reorder``
       - 1,099
       - 514.1
       - 540.9
       - 593.7
     * - ``u_beam_synth/u_history``
       - 332
       - 520.2
       - 557.3
       - 581.7
     * - ``u_elem_input``
       - 98
       - 523.6
       - 569.5
       - 581.2
- Flat insertion (596.6 ps at SS) and spread (112.7 ps) are just over the
  specification's 595 ps and 100 ps, and the levels' means are 32 ps apart against
  the plan's 30 ps, all on the partition budget rather than a partition tree.
- Shift mode misses hold on the AHB data inputs (``hwdata`` into
  ``u_ahb_bridge/request_wdata``) by 23.0 ps at SS and 27.1 ps at FF: the input
  delay counts from 435.1 ps at SS, and the registers take the clock at 513.7 ps.
  The flow repairs the functional mode only.

Not run: the test modes' hold repair, sign-off timing.

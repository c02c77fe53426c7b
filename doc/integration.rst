Integration notes
=================

Washita-DBF is delivered as one hard macro (``washita_dbf``) with four copies of the
``dbf_partition`` hard macro inside it. This page is for the engineer who places it on the
front-end die beside the converter interface and the fronthaul framer.

Placement and pins
------------------

The element inputs are on the west edge, the beam output on the east edge, AHB-Lite on
the north edge, and ``core_clk``, ``core_rst_n``, the TAP, the BIST status and the scan
pins on the south edge. Signals are routed up to M7 inside the block. M8 and M9 carry
power only, and the block expects its supplies from a bump array of 50 um pitch for each
rail (VDD and VSS offset by 25 um). The views for the die are built by ``make
top-handoff`` into ``build/washita_dbf/views``: the LEF abstract, one Liberty file per
corner (slow, fast and typical, each written in a session of its own and without driving
cells on the inputs), and the final GDS, netlist, SPEF and SDC. ``make partition-handoff``
writes the same set for ``dbf_partition`` into ``build/dbf_partition/views``, which the
top's flow and sign-off read.

Clocks
------

``core_clk`` must be balanced with the converter interface and the framer. The block's
insertion delay from its ``core_clk`` pin is at most 595 ps, with 100 ps of skew across
all its registers. ``hclk`` and ``tck`` are asynchronous to ``core_clk`` and to each
other. In test mode the AHB half runs on ``core_clk``, so ``hclk`` may stop.

Resets
------

Each reset can be asserted alone at any time. ``core_rst_n`` may be asynchronous and is
synchronized inside; it must be low for at least one ``core_clk`` cycle. ``hresetn`` must
be released synchronously to ``hclk``, as AHB requires. ``tms`` must be high while
``trst_n`` rises. After ``core_rst_n`` the host must run a band switch before beams are
sent, because the weights in use are then unknown.

I/O timing
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the block's pins
   * - Element inputs (west)
     - 375 ps input delay
   * - Beam output (east)
     - 425 ps output delay
   * - AHB-Lite
     - 2.0 ns input and output delay
   * - TAP, scan and BIST pins (south)
     - 40% of their clock's period

Budgets count from the mean clock arrival at the block's port registers.

Bring-up sequence
-----------------

1. Release ``core_rst_n``, ``hresetn`` and ``trst_n`` (in any order).
2. Write both band libraries through AHB (4,096 word writes) and ``STEER``.
3. Write ``BAND_SWITCH`` with the band to use. ``STATUS`` bit 1 rises once every
   partition has swapped.
4. Start the element stream. Beams follow ``T_OUT`` cycles after each frame.

A BIST run overwrites the weights, the library and both filters' histories, so steps 2
and 3 must be repeated after it.

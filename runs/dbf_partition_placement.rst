Partition: first floorplan and placement
========================================

The partition was floorplanned and placed twice: first the TAPS 4 netlist on
a 132.168 x 110.136 um outline, then, once TAPS was set to 3, the TAPS 3
netlist on its own outline of 128.952 x 107.448 um. Both used Booth
multipliers. Each ran ``make partition-floorplan partition-place``, then the
flow's setup repair on the placement, ``make partition-place-repair`` (ORFS
``repair_timing`` and legalization, 10 to 15 minutes on four threads). Timing
is ``make partition-report``: the functional SDC at SS with 5% derates on cells
and nets, 10% on the macros, 28 ps of setup uncertainty, ideal clocks and
wires estimated from placement. Scan flops are swapped in (SDFH) but not
stitched. Congestion is a global route of the detailed placement on M2 to M6
(``flow/common/congestion.tcl``).

.. image:: dbf_partition_placement.png

The picture is TAPS 3 after repair. Flops are coloured by unit: analysis
blue, frame green, FFT orange, weights brown, multiply red, sums purple.
Other cells are grey, since flat synthesis keeps only the registers' names.

TAPS 3
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
     - WNS (ps)
     - TNS (ns)
   * - Floorplan, after sizing and scan swap
     - 33,945
     - 4,277
     - 48.2%
     - 30.0%
     - -76.4
     - -1.63
   * - Global placement
     - 39,401
     - 4,723
     - 51.5%
     - 19.8%
     - -164.9
     - -16.0
   * - Detailed placement
     - 39,401
     - 4,723
     - 51.5%
     - 19.8%
     - -167.5
     - -16.6
   * - After setup repair
     - 39,779
     - 4,764
     - 51.8%
     - 23.6%
     - -96.4
     - -7.4

Global route of the detailed placement: no overflow, 15.0% of the tracks in
all (M2 29.5%, M3 26.8%, M4 6.5%, M5 3.5%, M6 1.9%). The floorplan check, the
flow checks of all four modes and ``signoff --early`` pass on this placement.
The SLVT share after the floorplan's Vt swap (30.0%) is over the 28% target
until placement's buffers dilute it; it must be watched after the tree and
hold repair.

After repair, 213 endpoints fail:

.. list-table::
   :header-rows: 1

   * - Stage (start to end)
     - Worst (ps)
     - Endpoints
   * - ``u_weights.read_bank[2]`` to ``u_multiply.product_*``
     - -96
     - 77
   * - ``u_fft.u_twiddle.twiddle_*`` to ``u_fft.u_twiddle.product_*``
     - -72
     - 25
   * - ``u_analysis.coeff`` to ``u_analysis.product_re``, ``_im``
     - -72
     - 32
   * - ``rst_n`` to the March engines of the weight banks (``read_addr``,
       ``second``, clock-gate enable)
     - -38
     - 20
   * - ``u_multiply.product_*`` to ``u_multiply.beam*``
     - -35
     - 5
   * - ``u_fft.sof_line`` to ``u_fft.u_stage2.out_*``
     - -33
     - 6
   * - ``u_sums.write_count`` to ``u_sums.g_sum[].write_data_q``
     - -32
     - 17
   * - ``rst_n`` to the analysis March engines
     - -31
     - 13

The reset paths are new at TAPS 3: ``rst_n`` arrives 550 ps into the cycle
(the port budget) and drives the synchronous resets of all 2,539 flops, so
the tree to the weight banks' engines, 90 um from the pin, takes the rest.

TAPS 4
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
     - WNS (ps)
     - TNS (ns)
   * - Floorplan, after sizing and scan swap
     - 36,410
     - 4,590
     - 47.9%
     - 28.2%
     - -53.8
     - -1.24
   * - Global placement
     - 42,747
     - 5,113
     - 51.7%
     - 18.1%
     - -125.1
     - -11.8
   * - Detailed placement
     - 42,747
     - 5,113
     - 51.7%
     - 18.1%
     - -126.9
     - -12.4
   * - After setup repair
     - 43,249
     - 5,172
     - 52.1%
     - 22.9%
     - -68.9
     - -4.2

The floorplan's cells carry no wires, so its slack is no guide. Placement
removes ABC's 2,929 buffers and inserts 9,047 of its own, 11% more area.
Hold holds at SS (+12.2 ps) with ideal clocks; FF hold is judged after the
clock tree.

Global route of the detailed placement found no overflow after four extra
iterations: 15.6% of the tracks used in all, M2 30.6%, M3 28.0%, M4 6.8%, M5
4.1% and M6 1.2%, with 211 mm of wire. The floorplan check and the flow checks
pass on both placements.

After repair, 183 endpoints failed. Each family below is one pipeline stage of
the RTL; the figure is its worst slack at placement after repair, and in
brackets before repair.

.. list-table::
   :header-rows: 1

   * - Stage (start to end)
     - Worst (ps)
     - Endpoints
     - Cause
   * - ``u_weights.read_bank[2]`` to ``u_multiply.product_*``
     - -69 (-127)
     - 65
     - The bank select drives 64 muxes (two buffer levels, 84 ps), the mux
       and its fanout into the Booth encoders take 65 ps more, then the whole
       16x16 product (740 ps) in the same cycle.
   * - ``u_fft.u_twiddle.twiddle_*`` to ``u_fft.u_twiddle.product_*``
     - -67 (-92)
     - 30
     - A full 16x16 product in one cycle.
   * - ``u_analysis.coeff`` to ``u_analysis.product_re``, ``_im``
     - -61 (-76)
     - 44
     - A full 12x16 product in one cycle, after a coefficient fanout of two
       buffer levels.
   * - ``u_analysis.product_*`` to ``u_analysis.u_re``, ``u_im``
     - -27 (-88)
     - 5
     - The TAPS-term sum, shift and wrap in one cycle.
   * - ``u_fft.u_stage2.position`` to ``u_fft.u_stage2.out_re``
     - -24 (-22)
     - 3
     - Butterfly add behind the position decode.
   * - ``u_multiply.product_*`` to ``u_multiply.beam*_re``, ``_im``
     - -22 (-20)
     - 8
     - 32-bit subtract of the two products.
   * - ``u_sums.write_count`` to ``u_sums.g_sum[].write_data_q``
     - -15 (-34)
     - 3
     - Accumulate add behind the write-count decode.
   * - ``u_analysis.g_bist[].u_bist`` address and element counters
     - -13 (-11)
     - 18
     - March engine address step and compare.

The first three are RTL stages that hold a whole multiplier, which at SS in
this kit takes 700 to 750 ps after placement, against about 830 ps between
clock-to-output and setup. The weight stage also carries the bank mux ahead
of its multiplier. The adds in the next rows are chains of 29 to 30 gates:
ABC maps every path to the depth of the netlist's longest one (the
multipliers) and recovers area on the rest, so these adders come out close to
ripple carry. They should shorten once the multipliers are split.

Hierarchical synthesis, where ABC maps each unit on its own, was tried on the
TAPS 4 RTL. At synthesis only the weight multiply then failed (-74 ps, TNS
-1.6 ns against -13.5 ns flat), but the netlist had 41,950 cells (16% more),
4,984 um2 (14% more) and 36% SLVT, over the 28% target, so the flow stays
flat.

Not run here: the clock tree, routing, hold at FF and the other modes' slack.

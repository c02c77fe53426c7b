Partition: deeper pipeline, synthesis and placement
===================================================

The RTL with two-stage sliced multipliers, registered butterfly controls, a
weight register after the bank select, pair sums and a sum-word register was
synthesized and placed with ``make partition-synth partition-floorplan
partition-place partition-place-repair``. Timing is ``make partition-report``
on each database: the functional SDC at SS with 5% derates on cells and nets,
10% on the macros, 28 ps of setup uncertainty, ideal clocks and wires
estimated from placement. The reset budget was 400 ps in this run (see the
specification's partition port budgets), 550 ps in the previous one.

Synthesis
---------

The new RTL has 40,904 cells, 3,962 flops and 5,076 um2 of cells, against
33,719 cells, 2,539 flops and 4,039 um2 before. Setup fails only on the 80
unused write-data bits of the history macros, which one inverter drives
(-538.5 ps); the floorplan's repair buffers them. Every register path meets
941 ps at synthesis::

    cells 40904 (buffers 3082), flops 3962, clock gates 15, SLVT 22.4%
    cell area 5076.0 um2, macro area 2076.9 um2 (LEF outlines)
    setup WNS -538.5 ps, TNS -43082.9 ps; hold WNS -14.5 ps
      -538.5    80  u_analysis.g_history[].u_macro/wdata_in[]

Outline
-------

The old outline (128.952 x 107.448 um) was sized from 4,039 um2 of cells and
would have put the routed partition near 62%, against the 54% target. It is
redone from this netlist as before: 5,072 um2 of cells, 289 um2 of scan
(3,962 flops from DFFHQN to SDFH) and 20% of growth to routing give 6,433
um2, and with taps and macros (2,122 um2) 8,555 um2, so the core must hold
15,843 um2 at 54%. The die is now 140.280 x 116.904 um (1.2:1, both sides
0.024 um over a multiple of 0.048 um) and the core 138.078 x 114.48 um
(15,807 um2, 424 rows). The floorplan check passes on it.

Placement
---------

.. image:: dbf_partition_pipeline_placement.png

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - Synthesis (no wires)
     - 40,904
     - 5,076
     -
     - 22.4%
     - -538.5
     - -43,083
     - -14.5
   * - Global placement
     - 39,756
     - 5,303
     - 47.1%
     - 16.0%
     - +20.2
     - 0
     - +12.2
   * - Detailed placement
     - 39,756
     - 5,303
     - 47.1%
     - 16.0%
     - +19.0
     - 0
     - +12.0
   * - After repair
     - 40,091
     - 5,337
     - 47.3%
     - 15.9%
     - +16.3
     - 0
     - +12.4

No endpoint fails at SS after placement, so no RTL path is left for the RTL
to fix. The worst paths are the FFT twiddle multiplier's high partial
products (``u_fft.u_twiddle.twiddle_re[14]`` to
``u_fft.u_twiddle.u_multiply_rr.high_product[19]``, +16.3 ps after 874 ps of
arrival), where the twiddle register drives 31 to 75 Booth encoders through
two buffer levels. The flow's repair found no setup violation and inserted
335 hold buffers at FF with ideal clocks.

Global route of the detailed placement on M2 to M6 (``flow/common/congestion.tcl``)
has no overflow, with 13.45% of the tracks in all (M2 29.1%, M3 23.2%, M4
5.9%, M5 2.1%, M6 0.9%) and 209 mm of wire.

Compared with the previous placement (TAPS 3 before the deeper pipeline),
worst slack went from -96.4 ps to +16.3 ps after repair and from -165 ps to
+20 ps at global placement, for 18% more cells and 12% more cell area.

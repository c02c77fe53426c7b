Partition: modified DFT analysis bank, synthesis and a trial placement
=====================================================================

The analysis bank now forms two staggered windows from each history read, so
the partition has 4*TAPS real 12x16 products a cycle instead of 2*TAPS, and a
second FFT for window B beside the first. History lines hold TAPS samples
(36 bits at TAPS 3). The weight multiply keeps its eight 16x16 multipliers:
the weight register exchanges each beam's halves for odd subbands, and the
sign by k mod 4 is applied to the full-width sum. The sum latency from
``elem_sof`` is unchanged at 97 cycles.

Both netlists below were made by ``make partition-synth`` at TAPS 3 with the
same tools and timed by ``make partition-report`` on ``1_synth.odb`` (SS,
functional SDC, ideal clocks, no wires). The earlier RTL was synthesized from
an export of the commit before the change.

Synthesis
---------

::

    cells 63799 (buffers 4777), flops 5764, clock gates 15, SLVT 20.1%
    cell area 7819.8 um2, macro area 2076.9 um2 (LEF outlines)
    setup WNS -136.8 ps, TNS -7660.1 ps; hold WNS -14.5 ps
      -136.8    56  u_analysis.g_history[].u_macro/wdata_in[]

As before, only the unused history write-data bits fail, now 56 of them
driven by one inverter per macro, and the floorplan's repair buffers them.
The worst register endpoints are the FFT twiddle products (+56.7 ps in
``u_fft_b``), then the weight multiply (+64.2 ps) and the analysis products
(+72.8 ps, from the window B tap select).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Buffers
     - Flops
     - Cell area (um2)
     - SLVT
     - Worst register slack (ps)
   * - Single window, one FFT
     - 41,236
     - 3,129
     - 3,968
     - 5,111
     - 21.2%
     - +129
   * - Two windows, two FFTs
     - 63,799
     - 4,777
     - 5,764
     - 7,820
     - 20.1%
     - +57

By flops, the growth is the twelve added analysis multipliers with their pair
sums and output registers (705 more in ``u_analysis``) and the second FFT
(1,081). A first
version that selected the spectrum operands by subband parity in front of the
weight multipliers had 65,638 cells and 7,984.5 um2. Moving that select
ahead of the weight register took out 1,839 cells and the select's fan-out
from the multiplier inputs.

The size check allows 1.5 times the planned 41,000 cells, so 61,500. The new
netlist is 1.56 times the plan and fails it. The flops stay under the plan's
6,000 for one level.

Trial placement
---------------

The locked outline (132.936 x 110.760 um) would be about 69% full, so the
netlist was placed on a trial outline of 155.928 x 130.2 um, sized as in the
pipeline record (cells and scan swap, 3% growth, taps and macros at 54%).
The flow ran through ``make partition-place-repair`` with that outline in a
separate configuration; nothing of it is committed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - SLVT
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - Floorplan
     - 64,025
     - 8,250
     - 20.0%
     - +35.8
     - 0
     - -7.9
   * - Global placement
     - 62,626
     - 8,213
     - 13.7%
     - -55.7
     - -393.5
     - -6.4
   * - After repair
     - 62,994
     - 8,251
     - 13.7%
     - -13.8
     - -72.0
     - +12.2

After repair the register paths miss by at most 0.3 ps, on the FFT twiddle
products of both FFTs (``u_fft_b.u_twiddle.u_multiply_ri.product``), and no
path of the new analysis or weight-multiply logic fails. The worst endpoints
are the eight ``scan_out`` ports, a half-cycle path from the end-of-chain
lockup latches with ideal clocks::

    scan_lockup_4_0/Q (DLLx2_ASAP7_75t_SL)   521.1
    scan_out_buffer_4/Y (BUFx6f_ASAP7_75t_SL) 549.4
    scan_out[4] (out)                         550.5 arrival, -13.8 slack

The trial die is 20,302 um2, against the outline goal of at most 15,000 um2,
so the partition outline, and with it the die, must be planned again.
Clock tree, routing and sign-off were not run.

Partition: first synthesis
==========================

The partition RTL was synthesized full size with the flow's settings (slow
corner, LVT, RVT and SLVT, no adder map, ABC for delay, DFFHQx4 barred) by
``make partition-synth``, and each netlist was timed by ``make partition-report``
at SS in the functional mode, with ideal clocks and no wires. ``TAPS`` 3 and 5
were synthesized from a copy of the package with only ``TAPS`` changed.

Multipliers
-----------

The first netlist missed by 241 ps. Its worst paths were the weight multiply's
16x16 products, built by Yosys as array multipliers::

    u_weights.read_bank[2]$_DFF_P_ (select, 6 buffer levels to 64 muxes)
      -> u_multiply.product_rr[0][31]$_DFF_P_/D   1137.4 ps arrival, -240.7 ps

Booth encoding with a Wallace tree (``synth -booth``) took 100 to 140 ps off
every multiplier and 7% of the area, so the flow uses it at both levels.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Buffers
     - Flops
     - Cell area (um2)
     - SLVT
     - WNS (ps)
     - TNS (ns)
   * - TAPS 4, array multipliers
     - 37,467
     - 1,907
     - 2,628
     - 4,712
     - 21.1%
     - -241
     - -41.8
   * - TAPS 3, Booth
     - 33,719
     - 2,767
     - 2,539
     - 4,039
     - 24.2%
     - -539 (*)
     - -53.0
   * - TAPS 4, Booth
     - 36,184
     - 2,929
     - 2,628
     - 4,359
     - 24.9%
     - -137 (*)
     - -13.5
   * - TAPS 5, Booth
     - 38,933
     - 3,196
     - 2,723
     - 4,658
     - 23.3%
     - -91
     - -6.8

(*) The worst endpoints of these two are the history macro's unused write-data
bits, which one inverter drives 28 (TAPS 4) or 40 (TAPS 3) times over. The
floorplan's repair buffers them. Without them, the worst register endpoints of
TAPS 4 at synthesis are:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst (ps)
   * - ``u_multiply.product_ii``, ``_rr``, ``_ir``, ``_ri``
     - 60
     - -102
   * - ``u_fft.u_twiddle.product_*``
     - 25
     - -79
   * - ``u_analysis.product_re``, ``_im``
     - 49
     - -76
   * - ``u_analysis.u_re``, ``u_im``
     - 8
     - -45
   * - ``u_sums.g_sum[].write_data_q``
     - 8
     - -32

The floorplan's sizing and Vt swap brought TAPS 4 to -76 ps before placement.

Outline
-------

The outline is sized from the TAPS 4 netlist. Its cells take 4,359 um2, and
the scan swap adds 192 um2 (2,628 flops from DFFHQN to SDFH). Scan netlists in
this kit grow by 8 to 24% to routing, the more the further timing is missed;
with timing still 76 ps short we take 20%, so 5,461 um2 of cells at routing.
Taps and end caps add about 45 um2 and the six macros 2,077 um2. At 54% these
7,583 um2 need a core of 14,043 um2. With margins of 1.08 um and a 1.2:1 die,
both sides rounded to 0.024 um over a multiple of 0.048 um, the die is
132.168 x 110.136 um and the core 129.924 x 108.0 um (14,032 um2). That is
larger than the first estimate of 115 x 96 to 121 x 101 um because the
netlist has 36,000 cells rather than 29,000.

``TAPS`` was then set to 3, and the outline redone the same way from that
netlist: 4,039 um2 of cells, 185 um2 of scan (2,539 flops), 20% of growth, so
5,069 um2 at routing and 7,191 um2 with taps and macros. The core must hold
13,317 um2, which gives a die of 128.952 x 107.448 um (1.2001:1) and a core of
126.792 x 105.03 um (13,317 um2, 389 rows).

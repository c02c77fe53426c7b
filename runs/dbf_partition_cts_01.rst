Partition clock tree: macro taps through buffers of their own
=============================================================

The flat clock skew of the die is 119.6 ps at SS (``release_1_0``), and the
partition's own register spread is part of it. We read the partition's tree on
``signoff_02``'s ``4_cts.odb`` (the same database as ``release_1_0``'s) and
tried the fix at the tree stage, from ``signoff_02``'s placement, at 3 threads.
Arrivals were measured by ``make partition-clock-arrivals`` (``func.sdc``,
placement estimates at ``4_cts``, a fresh global route at ``5_1_grt``), with
flip-flops and latches counted as flat timing counts them.

Cause
-----

Each memory clock pin loads its net with 25 fF in its Liberty view, as much as
ten ``BUFx12f`` inputs, and the register files put both clock pins on one net.
``cts_post.tcl`` hung those pins on nets of the finished register tree, chosen
by the arrival at the net's driver before the tap, so the tap's own load was
never counted::

    u_analysis.g_history[0]  on clknet_5_10__leaf_core_clk_regs  223.6 ps at 9.7 um
    u_analysis.g_history[1]  on clknet_5_8__leaf_core_clk_regs   222.4 ps at 7.5 um
    u_sums.g_sum[0]          on clknet_5_17__leaf_core_clk_regs  216.2 ps at 8.6 um
    u_sums.g_sum[1]          on clknet_3_5_0_core_clk_regs       188.6 ps

The loaded last-level drivers came out at 235.9 to 237.6 ps against 220 to
229 ps for their unloaded siblings, and their leaves held the latest registers
(``clkbuf_leaf_76``, ``77`` at 283.5 ps). The memory pins themselves arrived
after their input registers instead of 40 ps ahead, so hold repair in the tree
stage added 853 buffers, most on the weight banks' write data. Twelve port
registers on the loaded branches were moved to leaves of their own and
overshot to 214.8 to 221.4 ps, the partition's earliest registers.
Disconnecting only the ten memory clock pins on the base database, with nothing
rebuilt, took the spread from 68.9 to 45.6 ps. The 15 clock gates' groups lie
within -18.9 to +2.7 ps of the mean, so they are not the cause.

Fix
---

With ``CTS_TAP_BUFFERS=1`` each memory gets a ``BUFx12f`` beside its clock
pins, and the tree net is chosen by the old 40 ps rule plus the buffer's
measured delay. Once the late branches were gone, the port budgets' mean came
about 10 ps earlier, and ``scan_out[0]`` in ``func`` at SS went from +7.3 to
-2.5 ps with the memory buffers alone. The eight chain end latches therefore
share one buffer beside them, 25 ps ahead of the port mean, with its size and
net chosen from the six best estimates measured in place. Sizing the last-level
drivers towards the mean was also tried and made the spread worse (28.8 ps
among the flip-flops against 23.0 ps), so it is not in the flow. The option is
off by default; with it off the tree stage gives the same database as before.

.. list-table::
   :header-rows: 1

   * - At ``4_cts``, ps
     - Base
     - Memory buffers only
     - Memory and latch buffers
   * - Registers at SS, min to max (mean)
     - 214.8 to 283.7 (252.0)
     - 231.6 to 256.8 (247.1)
     - 222.1 to 257.0 (247.4)
   * - Spread at SS, at FF
     - 68.9, 41.8
     - 25.2, 21.8
     - 34.9, 24.2
   * - Hold buffers in the tree stage
     - 853
     - 209
     - 211
   * - ``func`` setup at SS, ``scan_out[0]``
     - +4.3, +7.3
     - -2.5, -2.5
     - 0.0, +9.9
   * - ``func`` hold at FF
     - +5.3
     - +9.9
     - +9.9

.. list-table::
   :header-rows: 1

   * - At ``5_1_grt``, ps
     - Base (``signoff_02``)
     - Memory and latch buffers
   * - Registers at SS, min to max (mean)
     - 225.9 to 302.0 (262.1)
     - 231.1 to 265.5 (256.9)
   * - Spread at SS, at FF
     - 76.1, 54.2
     - 34.4, 24.7
   * - Hold buffers in the database
     - 1,294
     - 561
   * - ``func`` setup at SS, hold at FF
     - +0.02, -1.4
     - -1.3, +10.1
   * - Overflow, wire
     - 0, 226,724 um
     - 0, 223,627 um

The memories now lead their input registers by 36 to 51 ps at the tree stage
(the weight banks by the most), and the end latches sit 25.3 ps ahead of the
mean at SS. The -1.3 ps at global route is on a multiplier path of the FFT
twiddle that is at +0.02 ps in the base, left to the later repair and the ECO
round.

Full partition run
------------------

The partition was then built from a clean checkout of ``e9750b5`` with
``CTS_TAP_BUFFERS=1``, through routing, its ECO round and hand-off views, at 3
threads beside ``signoff_02`` (04:18 to 06:40), and signed off on its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``signoff_02``
     - ``CTS_TAP_BUFFERS=1``
   * - Detailed route, violations by pass
     - 13,879, 2,155, 1,717, 84, 3, 3, 0
     - 13,614, 2,035, 1,788, 89, 4, 3, 3, 0
   * - ECO round, routed setup and hold
     - +3.4 ps, +6.8 ps
     - +8.5 ps, +4.4 ps
   * - View registers at SS, min to max (mean)
     - 152.6 to 231.0 (189.61)
     - 129.0 to 195.7 (184.24)
   * - View registers at FF, min to max (mean)
     - 107.9 to 167.6 (131.53)
     - 92.7 to 135.0 (128.42)
   * - Sign-off setup, hold
     - +1.8 ps, +10.0 ps
     - +9.7 ps, +10.1 ps
   * - Cell area, wire, power
     - 5,550 um², 162,901 um, 47.84 mW
     - 5,498 um², 159,980 um, 47.67 mW
   * - Sign-off verdict
     - ``SIGNOFF PASS``, 29 passed
     - ``SIGNOFF FAIL``, 28 passed, ``ir`` failed

The latest register comes 35 ps earlier at SS and 33 ps earlier at FF, setup
gains 7.9 ps, and the cells shrink by the hold buffers saved. ``clocks`` passes,
so the end latches stay inside the port window. ``ir`` fails by a hair::

    FAIL  ir           1 of 2 items passed, 808 s
            fail drop/VDD: 0.50271 % (at most 0.5), 3.52 mV at macro_clock_2_buffer (83.376, 17.55)

All six memory clock buffers lie among the 35 lowest of the 94,784 VDD pins
(0.503% at the worst, 0.40% and 0.39% at the next two, 0.22% at the weight
banks'). Each sits at the end of a row segment beside its memory's pins,
where the M1 rails end, and each switches 25 to 50 fF at the core clock (33 uW
for a register file's buffer). The base's worst point was 0.38% on a tree
buffer in the same area.
The buffers must be placed some microns into the rows, or be smaller, before the
option can go into the flow; until then ``CTS_TAP_BUFFERS`` stays off.

Flat timing with the unchanged top
----------------------------------

``make flat-timing`` on ``signoff_02``'s final top (balanced to the old
partition views) with this partition's final netlist and SPEF:

.. list-table::
   :header-rows: 1

   * - Flat, SS
     - ``signoff_02``
     - With ``CTS_TAP_BUFFERS=1``
   * - Partition registers
     - 379.4 to 462.2 ps (82.8)
     - 384.1 to 425.3 ps (41.1)
   * - Top registers
     - 401.4 to 498.9 ps (97.5)
     - 401.3 to 498.9 ps (97.6)
   * - Skew at SS, at FF
     - 119.6 ps, 88.5 ps
     - 114.8 ps, 72.8 ps

The partition's registers now sit inside the top's range but for the end
latches (``u_part2/scan_lockup_3_9`` at 384.1 ps), so the top's own spread of
97.6 ps bounds flat skew. Hold misses of up to -6.8 ps at SS in ``shift`` and
-0.5 ps in ``capture`` appeared on ``hwdata`` and ``hresetn`` into the AHB
bridge, whose input delays count from the registers' mean, which this
partition moved; a top built on the new views would repair them. Flat skew
closes only with the top's register groups brought within about 95 ps as well.

Partition: clock tree, routing and sign-off
===========================================

The placement of ``runs/dbf_partition_pipeline.rst`` (+16.3 ps at SS after
repair) went through ``make partition-cts partition-grt partition-route
partition-final``. The clock tree starts from the repaired placement.

Clock tree
----------

The tree builder sees only registers and clock gates:
``flow/dbf_partition/cts_pre.tcl`` takes the ten macro clock pins off
``core_clk`` first, since the builder would otherwise give the macros a tree
of their own. After the tree, ``flow/dbf_partition/cts_post.tcl`` sets
``clock_tree_built``, reads the flow SDC again (so the port budgets count
from the tree's mean arrival), and hangs each macro's clock pins on the net of
the free-running tree whose arrival is nearest to 40 ps ahead of the registers
that drive the macro's inputs, counting half a picosecond per micron from the
net's driver. Nets below a clock gate never qualify. Setup and hold are then
repaired at both corners (``repair_timing``, hold margin 10 ps), with
``SKIP_CTS_REPAIR_TIMING`` set so that the flow does not repair before the
SDC is read again. Clock wires are estimated on M5 (``set_wire_rc -clock
-layer M5``).

Two trees were built from the same placement. The first used LVT BUFx12f
and the builder's own clusters. Its registers spread from 258 to 329 ps at
SS, and 271 registers on 16 leaves ran more than 25 ps later than the mean
(286 ps). The second uses SLVT BUFx12f, clusters of at most 12 sinks
within 40 um and ``-balance_levels``:

.. list-table::
   :header-rows: 1

   * - Tree
     - Register arrival at SS (ps)
     - Mean (ps)
     - Spread (ps)
     - Hold buffers after the tree
     - WNS after repair (ps)
   * - LVT, builder's clusters
     - 257.6 to 329.4
     - 286.0
     - 71.8
     - 977
     - +3.5
   * - SLVT, 12 sinks within 40 um
     - 230.2 to 288.1
     - 254.3
     - 57.9
     - 770
     - +5.5

The second is used. Both miss the plan's 35 ps of skew, and the latest
register is 8 ps over the 280 ps of insertion planned inside a partition
(595 ps is the limit from the top's clock pin).

The macro clock taps, at SS::

    Macro clock u_analysis.g_history\[0\].u_macro  on clknet_5_10__leaf_core_clk_regs  228.8 ps at 15.5 um, its input registers 258.2 ps (78)
    Macro clock u_analysis.g_history\[1\].u_macro  on clknet_5_8__leaf_core_clk_regs   228.9 ps at  8.2 um, its input registers 256.9 ps (78)
    Macro clock u_sums.g_sum\[0\].u_macro          on clknet_5_16__leaf_core_clk_regs  220.3 ps at  2.6 um, its input registers 247.5 ps (58)
    Macro clock u_sums.g_sum\[1\].u_macro          on clknet_5_21__leaf_core_clk_regs  220.9 ps at  5.7 um, its input registers 251.5 ps (58)
    Macro clock u_weights.g_bank\[0\].u_macro      on clknet_5_30__leaf_core_clk_regs  222.6 ps at 43.8 um, its input registers 253.8 ps (74)
    Macro clock u_weights.g_bank\[1\].u_macro      on clknet_5_31__leaf_core_clk_regs  222.0 ps at 49.0 um, its input registers 254.2 ps (74)

The macros lead their input registers by 27 to 32 ps rather than 40, because
the tree's levels are about 30 ps apart. The weight banks' input registers are
mostly behind the write clock gate, so their nearest earlier nets are 44 to
49 um away.

In the first tree run, the tap walked up the tree from the input registers
and put the weight banks on the buffered output of their own write clock
gate (``clknet_0_u_weights.g_bank[0].u_write_gate.gated_clk``), which would
have stopped the macros' clock whenever no write was pending. That run was
stopped, and the tap now chooses only among nets with no clock gate above
them.

After the tree and its repair, in the functional mode with propagated clocks
and wires estimated from placement (``flow/common/timing_report.tcl`` with
``CLOCK_TREE_BUILT=1``), setup at SS is -1.1 ps on one endpoint and hold at FF
+10.3 ps. The one failing path is the reset::

    rst_n (input external delay 400.0, from the mean arrival 257.2)   657.2
    input263, place6507, place6506 (reset buffers)                     840.2
    _74109_ NAND2, place5358, place5356, _74595_ NOR2, _74601_ AND3   1098.5
    u_weights.read_count[4]/D, clock at 209.1, setup 24.9             1097.4   -1.1 ps

The capture register sits on one of the earliest leaves, 48 ps ahead of the
mean arrival that the budget counts from.

Hold buffers
------------

The flow inserted 1,152 hold buffers in all: 335 at placement (ideal clocks),
770 after the tree and 47 at global route. After the tree, 128 of them end at
the weight banks' ``wd_in`` pins and 11 at the history macros' ``wdata_in``;
most of the others sit behind the registers' QN inverters on the way to the
macros. The first tree (LVT) needed 977 after the tree.

Global route
------------

``make partition-grt`` routed without overflow, using 14.28% of the tracks
(M2 30.9%, M3 24.3%, M4 6.8%, M5 2.2%, M6 0.9%, 221 mm), and its repair
with global-route parasitics fixed 59 setup endpoints (23 buffers, 57 cells
resized) and 59 hold endpoints. The flow's own figure after that is +0.1 ps
of setup slack on the flow SDC. In the functional mode, with wires estimated
from placement, setup at SS is -1.1 ps (the reset path above) and hold at FF
+10.6 ps. ``signoff run --early`` passes on this database in every mode and
corner (sdc 38 items, constrained 33, exceptions 3, taps), with the reset's
400 ps port entry.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Cell area (um2)
     - Utilization
     - SLVT
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - Placement after repair
     - 40,091
     - 5,337
     - 47.3%
     - 15.9%
     - +16.3 (ideal clocks)
     - +12.4 at SS (ideal clocks)
   * - Clock tree and repair
     - 41,366
     - 5,516
     - 48.5%
     - 16.5%
     - -1.1
     - +10.3
   * - Global route and repair
     - 41,436
     - 5,522
     - 48.5%
     - 16.6%
     - -1.1 (+0.1 in the flow)
     - +10.6

Utilization
-----------

The floorplan check fails the routed utilization on the global-route
database: 48.5% against 54% +- 2%. Cell area grew only 3% from the scan
netlist (5,361 um2) to global route (5,522 um2), because timing was met from
placement on, where the outline had allowed 20%. With the measured growth,
54% needs a core of 14,190 um2, which is a die of 132.936 x 110.760 um and a
core of 130.734 x 108.54 um (402 rows).

The flow was then run again through global route on that outline, from the
same netlist, with ``config.mk`` copied and only ``DIE_AREA`` and
``CORE_AREA`` changed. ``config.mk`` now holds this outline.

.. list-table::
   :header-rows: 1

   * - Outline (die, um)
     - Utilization at global route
     - Cells
     - Registers at SS (ps)
     - Hold buffers
     - Tracks used
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - 140.280 x 116.904
     - 48.5%
     - 41,436
     - 230.2 to 288.1
     - 1,152
     - 14.3%
     - -1.1
     - +10.6
   * - 132.936 x 110.760
     - 53.9%
     - 41,286
     - 233.9 to 282.3
     - 1,083
     - 16.1%
     - +6.9
     - +10.4

On the smaller outline the detailed placement was at -8.2 ps on one
endpoint (``u_multiply.g_beam[].u_multiply_ir.low_product``), which the
placement repair fixed, and the tree's registers spread over 48 ps with a
mean of 248.9 ps. Global route has no overflow (M2 33.4%, M3 27.8%, M4 8.0%,
M5 2.8%, M6 1.7%), and the floorplan check passes at the routed stage. The
macro clocks lead their input registers by 26 to 29 ps. Detailed routing has
not been run on this outline.

Detailed route
--------------

Detailed routing was run on the first outline only. ``make partition-route``
on four threads took 32 minutes for its first pass, which ended with 12,174
violations, mostly end-of-line keep-out and spacing on M2 and M3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0      0     38      0     13      0
    EOL                  0      0    784      0     78      0      8      0      0
    Metal Spacing       74      0    246      0    439      0      9      0      9
    Recheck             17      0   2589      0   1387      0    150      0      3
    Short                0      3    874     27    119      2      9      1      9
    eolKeepOut           0      0   4953      0    290      0     43      0      0

The second pass, 30 minutes long, left 1,730 violations and the third 1,164.
The run was stopped six minutes into the fourth pass, since the outline it
routes had been replaced. The router's own checker,
fill, GDS and the sign-off run have not been run on a routed partition yet,
and no LEF or Liberty view has been written from a routed database.

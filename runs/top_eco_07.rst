Clock leaf detours and partition clock pins in the top's ECO round
===================================================================

Two new steps of the top's functional ECO round (``eco.tcl``), tried on the
routed top of ``signoff_03`` (its ``5_route.odb`` and partition views), in a
build folder of their own. The first trials ran the round's first session
only (repair, placement, global route) at 2 to 3 threads beside
``signoff_04``; after that run was stopped, whole rounds were routed at 10
and 12 threads and judged by flat timing and by ``signoff run --only clocks,slack,electrical``
on the round's own database (``-D final=`` its variant).

Clock leaf detours (``ECO_CLOCK_DETOUR``)
-----------------------------------------

``signoff_03`` failed the top's clock slew at TT (105.3 ps against 60 ps) on
two leaves of the output reorder buffer's entries. The global route already
took them round the crowded entry area: the guides of the entry 0 leaf run
from its pins at y = 19 to 26 um down to the die's edge at y = 1 um and back.
The builder's leaves there are crowded, with 109 ``BUFx12f`` clock buffers,
309 flops and 168 lockup latches in a 28 x 15 um box. Leaf nets are routed
on the signal layers, not the clock layers from M4 up.

Destroying their wires between the start and end of an incremental global
route left their guides as they were, so the step splits the leaf instead. The loads far from the driver go to a copy of
the leaf buffer placed among them, fed from the buffer's own input net, which
is a clock-layer net. It takes every leaf that is routed over twice its pins'
half perimeter and 40 um.

.. list-table::
   :header-rows: 1

   * - Leaf (``u_reorder``)
     - Routed, box
     - Loads moved
     - Guides after, kept and new leaf
   * - ``clknet_3_4`` entry 0
     - 96.0, 26.9 um
     - 3 of 7
     - 32.5, 14.3 um
   * - ``clknet_2_2`` entry 29
     - 107.8, 36.1 um
     - 7 of 11
     - 30.2, 34.8 um
   * - ``clknet_3_3`` entries 10, 11, 12
     - 86.9, 80.9, 83.0 um
     - 4, 4, 5
     - 40.5 / 21.7, 42.2 / 17.1, 27.9 / 25.1 um
   * - ``clknet_2_0`` entry 29
     - 48.2, 24.1 um
     - 9 of 19
     - 49.0, 41.6 um

Detailed routing of this first trial was stopped in its third pass to keep
memory for ``signoff_04``'s own detailed route. The routed rounds below carry
the step: the top's clock slew at TT is then 38.5 ps at
``scan_lockup_1_214/CLK``, with no pin over 60 ps (``signoff_03``: 105.3 ps, 11
pins). The step is on at the top since commit ``16883a5``
(``ECO_CLOCK_DETOUR = 2 40``).

Partition clock pins (``ECO_PARTITION_BALANCE``)
-------------------------------------------------

``flat_timing.tcl`` now also gives each partition instance's register spread.
On ``signoff_03``'s final netlists (func, this build's own sessions):

.. list-table::
   :header-rows: 1

   * - Registers
     - SS earliest, mean, latest (ps)
     - FF earliest, mean, latest (ps)
   * - ``u_part0``
     - 361.2, 387.4, 401.9
     - 254.8, 270.4, 277.1
   * - ``u_part1``
     - 396.9, 422.9, 436.8
     - 294.6, 310.1, 316.9
   * - ``u_part2``
     - 383.9, 410.0, 424.6
     - 268.5, 284.1, 290.9
   * - ``u_part3``
     - 398.0, 424.0, 438.0
     - 295.8, 311.2, 318.1
   * - top
     - 399.9, 439.2, 485.9
     - 252.9, 285.7, 319.2

Each partition spreads 40 ps at SS, but the four means lie 36.6 ps apart, so
the top's tree, not the partition, sets most of the partitions' share of the
124.6 ps. In the round's session (platform extraction, SS), the pins of
``u_part1`` and ``u_part3`` hang on one leaf of 90 um from a buffer 67 um away
and see 193.6 and 196.5 ps of slew; ``u_part0`` and ``u_part2`` see 63.5 and
54.5 ps. The partition's view has a fixed insertion (189.9 ps), so the top's
timing does not see what that slew costs inside.

The step puts a ``BUFx12f`` beside each pin, and then more, about 14 ps each
at SS, until the pin lies within 7 ps of the top registers' mean less the
view's insertion (425.5 - 189.9 = 235.7 ps in the session):

.. list-table::
   :header-rows: 1

   * - Pin at SS (ps)
     - Input (slew)
     - Pin buffer (slew)
     - Balanced, buffers in all
   * - ``u_part0/core_clk``
     - 197.7 (63.5)
     - 199.6 (20.8)
     - 241.5, 4
   * - ``u_part1/core_clk``
     - 227.5 (193.6)
     - 187.6 (21.1)
     - 229.6, 4
   * - ``u_part2/core_clk``
     - 222.5 (54.5)
     - 220.3 (20.8)
     - 234.4, 2
   * - ``u_part3/core_clk``
     - 228.6 (196.5)
     - 187.6 (21.1)
     - 229.6, 4

The round's timing rows after the step were as without it: setup -3.2 ps on
one endpoint before repair and +10.8 ps after it (placement estimates), hold
+3.2 ps. With the partitions' registers about 184 to 190 ps behind the pins
at this slew, their means would land near 415 to 430 ps at SS, inside the
top's 400 to 486 ps. That is an estimate only: no detailed route, extraction
or flat timing of this step has run, and the FF arrivals were not read in the
session. The step is off (``ECO_PARTITION_BALANCE`` empty) until a routed
round and flat timing show it.

Routed round 1: balance without dummy loads
-------------------------------------------

The whole functional round with both steps, at 10 threads: 14 partition
clock buffers, six leaves split; detailed route 958, 346, 315, 3, 3 and 0
violations by pass (52 min for the route session). The round's own timing of
the routed result: setup +1.1 ps at SS, hold +2.9 ps at FF.

Flat timing (``make flat-timing`` on this round's netlist and SPEF with
``signoff_03``'s partition):

.. list-table::
   :header-rows: 1

   * - Registers (func)
     - SS earliest, mean, latest (ps)
     - FF earliest, mean, latest (ps)
   * - ``u_part0``
     - 409.3, 435.5, 450.7
     - 283.2, 298.9, 305.5
   * - ``u_part1``
     - 415.0, 441.3, 456.5
     - 295.1, 310.8, 317.4
   * - ``u_part2``
     - 399.3, 425.6, 440.8
     - 275.8, 291.4, 298.1
   * - ``u_part3``
     - 415.4, 441.7, 456.9
     - 295.4, 311.1, 317.7
   * - top
     - 382.6, 439.3, 477.3
     - 252.9, 285.7, 315.7
   * - flat skew
     - 94.7 (``signoff_03``: 124.6)
     - 64.8 (66.2)

Flat setup is +1.1 ps at SS and hold +9.8 ps at FF in func and bist. Shift
and capture miss hold by up to 25.6 ps on the ``hwdata`` input registers of
``u_ahb_bridge``, which the test-mode round (not run here) repairs, as in
``signoff_03``.

Sign-off on the round's database passed clock slew but failed port skew:
53.5 ps against 47.1 ps on ``u_elem_input/part_valid`` (357.8 ps against the
mean of 411.3 ps, 2 of 181 port registers). That register is also the top's
earliest in flat timing. Its leaf hangs on the net that fed ``u_part2``'s clock
pin, whose 16.9 fF load the pin buffer took away, so the net's other sinks came
about 17 ps earlier.

Routed round 2: with dummy loads
--------------------------------

The step now leaves the pin's load on its old net as ``INVx13`` dummy loads
beside the pin (two a pin, 14.9 fF against the 14.6 fF that the buffer takes
off). In the round's session the pins then lay at 230.4 to 235.0 ps with 10
buffers and 8 dummy loads. Detailed route 994, 337, 300, 22, 0 violations by
pass (47 min at 12 threads, beside a CI check); routed setup +1.0 ps, hold
+3.0 ps in the round's own timing.

Sign-off on the round's database now passes ``clocks`` in full (port skew and
clock slew), but ``slack`` fails func hold at FF by 5.7 ps on one endpoint,
``scan_in[22]`` into ``u_part1/scan_in[6]``, besides the test-mode misses of
round 1. Flat timing:

.. list-table::
   :header-rows: 1

   * - Registers (func)
     - SS mean (ps)
     - FF mean (ps)
   * - ``u_part0``, ``u_part2``
     - 436.7, 433.9
     - 303.1, 299.7
   * - ``u_part1``, ``u_part3``
     - 480.9, 480.2
     - 357.4, 356.7
   * - top (earliest to latest)
     - 439.8 (399.9 to 477.3)
     - 286.1 (252.9 to 315.7)
   * - flat skew
     - 96.1
     - 111.1 (miss)

``u_part1`` and ``u_part3`` came 45 ps later than the session had them. Their
pin buffers sit at the far end of the 90 um leaf, which the dummy loads keep
at its old load, so the buffers see the old slow slew; the session timed the
changed leaf with the input's SPEF, which has no node for the new pins, and
did not see it.

Where it stands
---------------

Round 1 balances the partitions (flat skew under 100 ps at SS and FF) but
moves the other sinks of the pins' old nets; round 2 keeps those sinks but
misjudges the pins behind the long leaf. The next form puts the dummy loads
beside the leaf's driver, so that the pin buffer sees a light net as in
round 1, and times the changed nets on estimates before counting buffers.
``ECO_PARTITION_BALANCE`` stays off, and neither round ran the test-mode
round, the views or the full sign-off.

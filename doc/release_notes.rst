Release notes
=============

Release 1.0
-----------

Release 1.0 is commit ``1e44d2a``. Its ``make signoff`` from a clean checkout with an
empty build folder is run record ``release_1_0`` (12 threads, 6 h 13 min).

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part
     - What it is
   * - RTL
     - ``dbf_partition`` (polyphase filter, FFT, weights, beam sums, six memories) and
       ``washita_dbf`` (partition sums, IFFT, synthesis filter, reorder buffer, AHB-Lite
       bridge, TAP and BIST control, four memories), frozen at ``b177200``, ``TAPS`` 3
   * - Bench and model
     - bit-exact reference model, the benches of both levels with their tests,
       coverage and mutants, run by ``make ci``
   * - Constraints
     - SDC of both levels for ``func``, ``shift``, ``capture`` and ``bist``, the flow's
       SDC and the views' SDC, each exception with its reason
   * - Flows
     - both levels from RTL to GDS on the flow scripts, with scan stitched in placement,
       memory taps, the partition's views, the top's clock leaves, an ECO round at each
       level and a test-mode ECO round at the top; ``make signoff`` runs it all
   * - Hand-off views
     - ``make handoff``: GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF a corner and
       SDC a mode for each level (:doc:`integration`)
   * - Test program
     - chain descriptions of both levels and the BIST description, each written by a
       committed generator (:doc:`production_test`)
   * - Sign-off
     - the sign-off configuration of both levels, the specification's limits, the
       recorded figures and the pending list

Result of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``dbf_partition``
     - ``SIGNOFF PASS`` (29 passed), also under ``--release``
     - setup +1.8 ps, hold +10.0 ps, die 14,724 um², 47.8 mW
   * - ``washita_dbf``
     - ``SIGNOFF FAIL`` (26 passed): a stale pending row (``clocks``) and the recorded
       hold figure (``record``) fail; ``electrical`` and ``drc`` are open
     - slack met in every mode and corner, hold +9.7 ps, die 86,428 um², 229.3 mW

The top is therefore not signed off in release 1.0, and ``signoff run --release`` of the
top was not run.

Known limitations
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (``release_1_0``)
     - Cause
   * - Slews at the top
     - 34 pins over the limit at SS (24 at TT, 20 at FF), worst 0.88 ns at the test clock
       mux
     - ``test_mode`` and the partition scan pins run unbuffered about 120 to 200 um; the
       repair does not buffer nets driven by a port or a partition pin
   * - Flat clock skew
     - 119.6 ps at SS against 100 ps
     - the top's register groups spread about 97 ps and the partition's registers 83 ps;
       hold is met in every mode
   * - Scan wiring
     - partition 3.29%, top 5.04% of signal wire against 3%
     - branches to scan pins under the partition's memories; at the top, lockup hops in
       the reorder buffer and the crossing links from the south ports
   * - Top ``drc``
     - open as a ``tool:`` row (``M4.W.3`` on supply via pads)
     - sign-off takes the memories inside the partition's GDS without their pins; the
       partition's own drc passes and ``make partition-memory-vias`` stands in
   * - Memory timing
     - every figure
     - the memories have typical views only, used at every corner with a 10% derate, so
       SS and FF timing through them is an estimate
   * - Parasitics
     - the three SPEF files are equal
     - the kit's extraction rules hold one RC model
   * - Pin buffers
     - not in the flow
     - ``pin_buffers.tcl`` is in the tree but left out of the placement hook, since its
       double-width rule on the crossing nets stopped detailed routing
   * - Test program files
     - written before the release run
     - the chain and BIST descriptions in ``doc/generated`` were generated from the final
       databases of ``top_eco_05`` and the partition's ECO round, not from the release run

After release 1.0
-----------------

``signoff_02`` is a ``make signoff`` from a clean checkout of ``b9e0b0e``, which
adds the bench's ``test=bist_faults``, records the top's hold figure that the
release run measured and removes the stale pending row. It repeats release 1.0's
layout of both levels exactly and gives ``SIGNOFF PASS dbf_partition`` and
``SIGNOFF OPEN washita_dbf``, with only the slews and the drc ``tool:`` row open
at the top. The hand-off views and the test program files came from that run until
``signoff_09``.

Commit ``93a56e6`` changes the RTL of both levels. Both filter banks are modified DFT
banks that give a beam back as its element's signal with unit weights (38.3 dB at
``TAPS`` 3 against 8.5 dB, design review B1), a stopped BIST run no longer leaves a false
fail bit, and the TAP loads its instruction and ``BIST_CTRL`` on the falling ``tck`` edge.
The partition grows to 63,799 cells and a 155.928 x 130.2 um outline, so the top's die
grows with it. Sign-off now judges power and IR drop over the window of a band switch
inside the workload's stream at both levels. Its first complete layout is ``signoff_06``
(commit ``142738c``), whose partition fails sign-off on the chain end latches'
``scan_out`` timing and clock slew and whose top had not reached sign-off when it was
recorded. The hand-off views and the chain and BIST descriptions are now of
``signoff_09``, a ``make signoff`` of the current RTL (``runs/signoff_09.rst``). The
partition's recorded figures are of ``signoff_07``'s partition, and the top's of
``signoff_09``.

The flow options below came after release 1.0. Of those on by default, only
``CTS_TAP_BUFFERS`` has been in a ``make signoff`` (``signoff_03``).

.. list-table::
   :header-rows: 1

   * - Option
     - What it does
     - Where it stands
   * - ``TOP_PIN_BUFFERS`` (off)
     - buffers beside the top's ports and partition pins, with a spacing-only rule
       on the crossing scan nets
     - global route clean (``top_place_07``, ``signoff_04``); detailed route stalled
       at 15 violations in ``signoff_04``, which was stopped there
   * - ``CTS_TAP_BUFFERS`` (on)
     - clock buffers of their own for the partition's memories and chain end latches,
       placed 5 um into the rows
     - partition ``SIGNOFF PASS`` on its own, sign-off skew 41.5 ps against 81.8 ps
       (``dbf_partition_cts_02``), and 31.6 ps in ``signoff_03``; the first try
       failed IR drop by 0.003% at a row-end buffer (``dbf_partition_cts_01``)
   * - ``SCAN_REORDER`` (partition on, top off)
     - chains ordered again ahead of the tree by the wire that each SI adds, with
       single flops moved between runs of one clock branch
     - partition routed scan wiring 2.80% against 3.31% (``dbf_partition_scan_01``);
       at the top judged on a placement only
   * - ``ECO_CLOCK_DETOUR`` (top on since ``16883a5``)
     - the top's ECO round splits clock leaves routed over twice their pins' half
       perimeter and 40 um, with a copy of the leaf buffer among the far loads
     - six leaves of ``signoff_03`` split; clock slew at TT 38.5 ps against 105.3 ps
       in two routed rounds (``top_eco_07``), not yet in a ``make signoff``
   * - ``ECO_TRUNK_SINKS`` (top on)
     - the ECO round moves a register that the tree builder left on a clock net
       among two or more clock buffers to the nearest of those buffers' outputs
     - one ``tck`` synchronizer flop of ``signoff_06`` moved; worst clock pin slew
       at TT 36.7 ps against 86.8 ps, routed (``top_eco_08``)
   * - ``ECO_PIN_NET_BUFFERS`` (top on)
     - the ECO round buffers nets from input ports and partition pins over 300 ps
       of slew at a load, every 60 um from the driver, with a chain a load where
       the loads lie apart, since repair_design can size neither driver and skips
       case-analysis constants
     - slew pins at SS 2 against 54, routed with one chain a net (``top_eco_08``);
       the chain a load, for ``test_mode``, is not yet routed
   * - ``ECO_MAX_WIRE_LENGTH`` (top 120 um)
     - repeaters on longer nets from the round's repair_design, which is timed on
       placement estimates for the nets that it changes
     - a 159 um net behind a new buffer read +0.3 ps on placement estimates and
       -59 ps at global route; at 120 um, 164 repeaters on 145 nets and +6.3 ps at
       global route, at 80 um 1,360 on 1,324 nets and +27.9 ps (``top_eco_08``)
   * - ``ECO_SETUP_MARGIN`` (top 30 ps, partition 5 ps)
     - setup slack that the ECO round repairs to, for the nets it changes, which it
       times on placement estimates
     - at the top the round met +0.3 ps on its estimates and routed -25.2 ps
       (``top_eco_08``); with 30 ps, +31.8 ps at global route, not yet routed
   * - ``ECO_PARTITION_BALANCE`` (off)
     - the top's ECO round buffers each partition clock pin and brings it to the
       top registers' mean at SS
     - routed on ``signoff_03``'s top: flat skew 94.7 ps at SS, 64.8 ps at FF, but
       port skew 53.5 ps; with dummy loads, port skew met and flat skew 111.1 ps at
       FF (``top_eco_07``)
   * - ``CTS_GROUP_TAPS`` (off)
     - delay buffers ahead of the top's early clock gates, leaves and partition
       clock pins
     - judged at the tree stage only (``top_cts_02``)

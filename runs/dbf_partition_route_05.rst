Partition: denser M6 grid, then a closing ECO round
===================================================

This run takes the partition again from the power grid of its floorplan to GDS
(flow scripts of commit ``67cb7c4``), against the two misses of
``dbf_partition_route_04``:

- ``pdn.tcl`` puts the core's M6 straps every 2.7 um instead of 5.4 um, and
  widens the macro grid's M5 straps from 0.12 to 0.216 um. The two south
  register files draw 6.8 mW each, and with 18 two-cut M5-M6 vias each their
  drop was 0.67%. They now meet 30 four-cut vias each.
- The closing ECO round (``make partition-eco``) moves each chain end latch to
  the tree net that clocks it 30 ps ahead of the registers' mean arrival. The
  latch opens half a period after its last flop, so its lead is all the slack
  that its ``scan_out`` port has in the functional and BIST modes.

The flow ran at 8 threads, from the grid to GDS in 117 minutes, beside the
top's detailed route.

Flow
----

The tree step moved 12 port registers below leaf buffers, and the registers
spread from 214.8 to 283.7 ps at SS with a mean of 252.0 ps (flow estimates).
The flow added 331 hold buffers at placement, 853 after the tree and 110 at
global route. After global route the flow's worst setup path was -30.0 ps, on
``u_multiply.g_beam[0].u_multiply_ir.high_product[20]``, through a ``BUFx2``
that repair had left driving nine loads over a long wire (139 ps). Detailed
routing converged in 69 minutes (13,879, 2,155, 1,717, 84, 3, 3, 0
violations), with a peak of 14.8 GB.

``signoff run --only ir,slack`` on this database, before the ECO round:

.. list-table::
   :header-rows: 1

   * - Item
     - ``dbf_partition_route_04``
     - This run, before the ECO round
   * - ``ir``, VDD and VSS
     - 0.67% and 0.67%
     - 0.38% and 0.32% (limit 0.5%)
   * - ``slack:setup/func/SS`` and ``bist``
     - met
     - -11.6 ps on 2 endpoints (the path above)
   * - ``slack:output_setup/*/SS``
     - -2.4 ps on 4 ``scan_out`` ports
     - met
   * - hold at FF
     - met
     - met (+5.0 ps)

ECO rounds
----------

The first round repaired setup on placement estimates only. There the
-11.6 ps path read +6.5 ps, so it made no move, and after routing the path was
-11.7 ps again. The round now sizes for setup on the routed parasitics first
(commit ``1b4db19``). The second round, from the same input:

.. list-table::
   :header-rows: 1

   * - Stage (``6_eco_timing.rpt``, ps)
     - Setup WNS at SS
     - Hold WNS at FF
   * - input, its own extraction
     - -11.6
     - +5.0
   * - after sizing 3 cells
     - +10.6
     - +5.0
   * - after 17 hold buffers (margin 10 ps), placement estimates
     - +6.5
     - -6.7
   * - routed, fresh extraction
     - +12.7
     - +4.9

The eight end latches moved from 207.1 ps to about 175.5 ps against a mean of
206.0 ps, onto ``clknet_2_3_0_core_clk_regs`` and ``clknet_leaf_4_core_clk``. The
incremental route rerouted 39 nets and converged in 31 minutes (118, 53, 53, 1,
1, 0 violations), with 0 antenna violations. The hold buffers of this layout
number 1,311 in all.

Checks
------

On the ECO round's database, ``make partition-targets`` passes (54.2% of the
core, 16.5% SLVT, chains of 495 and 496), and ``make scan-partition`` passes
every item but scan wiring: 3.29% of the routed signal wire (5,092 of 154,580
um) against 3%. Every chain shifts in simulation of ``6_final.v``.

The second round's whole sign-off failed on ``clocks`` alone: the eight moved
latches arrived 60.5 ps ahead of the port registers (limit 47 ps), under
67.9 ps of clock slew (limit 60 ps). The round therefore leaves the latches on
their leaves (commit ``ddbc108``), and the third round, from the same input,
sized 3 cells and added 17 hold buffers: setup +1.6 ps at SS and hold +6.8 ps
at FF on its own extraction. That round's database is the partition's final.

Sign-off
--------

A first ``signoff run signoff/dbf_partition.toml -j 5 --record`` on the third
round ran for 46 minutes and recorded setup +1.8 ps, hold +10.0 ps, 47.8 mW and
162,901 um of wire in ``runs/signoff.csv``, but its log was lost with its build
machine before the verdict line was read.

The partition was then rebuilt from a clean checkout on a new machine (commit
``43f770d``, flow scripts unchanged since ``ddbc108``), stage by stage as ``make
signoff`` runs them, at 8 threads: synthesis to the ECO round in 1 hour 47
minutes, with the detailed route alone on the machine in 23 minutes. The rebuild
repeated this run: the same violation counts in every detailed-route pass, the
same ECO round (setup +1.6 ps, hold +6.8 ps on its own extraction) and the same
sign-off figures. ``make partition-handoff`` wrote the views, and ``signoff run
signoff/dbf_partition.toml -j 6 --record`` (14 minutes) ended::

    SIGNOFF PASS dbf_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its check lines are in ``runs/excerpts/dbf_partition_route_05_signoff.txt`` and
the worst path of every mode and corner in
``runs/excerpts/dbf_partition_route_05_worst_paths.txt``
(``flow/common/worst_paths.py``). The worst setup path in ``func`` and ``bist`` is
the chain end latch into ``scan_out[0]``, +1.8 ps at SS.

Top: routed views, retimed scan outputs, element flops' own clock branch
=======================================================================

Both levels rebuilt from a clean build folder at 8 threads, stage by stage as
``make signoff`` runs them. The partition repeated ``dbf_partition_route_05``
(ECO round: setup +1.6 ps, hold +6.8 ps, 0 route violations; whole sign-off
``SIGNOFF PASS dbf_partition``, 27 passed, setup +1.8 ps, hold +10.0 ps). The
top changes four things against ``top_route_03``.

Partition views on placement estimates
--------------------------------------

The hand-off views were written with ``PARTITION_VIEW_SPEF`` pointing at the
base variant's ``6_final.spef``, which a partition closed by an ECO round does
not have. ``views.tcl`` then fell back to placement estimates without a
word. Register clock arrivals in the view's own session at SS, now recorded
beside each view (``dbf_partition_slow.clock``):

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Registers
     - Min
     - Mean
     - Max
   * - placement estimates (the views of ``top_route_02`` and ``_03``)
     - 4,043
     - 75.3
     - 128.5
     - 150.6
   * - routed SPEF (``6_final.spef`` of the ECO variant)
     - 4,043
     - 152.6
     - 189.6
     - 231.0

So every earlier top was timed and balanced against partition arcs about
61 ps too early, which is the offset that flat timing kept finding
(``top_route_03``: partition registers 35 ps after the top's). The hand-off
now names the ECO variant's SPEF, and ``views.tcl`` stops when a named SPEF
is missing. The clock views for the top's tree take the registers' mean as
``max_clock_tree_path`` (189.6 ps at SS, 131.5 ps at FF) instead of the
model's latest path (232.4 ps).

Scan outputs retimed
--------------------

``scan_retime.tcl`` puts one SDFH on the ``core_clk`` root beside each of the
32 partition scan outputs, with D and SI on the partition's ``scan_out`` pin.
The partition's end latch is now a lockup point ahead of a top flop, and the
port leaves a top register. ``make targets-top`` on the global-route database
traces all 40 chains, each partition chain ending on its retiming flop, and
the shift simulation of a netlist written from that database passes on all
40 chains (lengths 496 and 497 for the partition chains, 651 and 652 for the
top's own).

Clock tree
----------

Tree buffers are SLVT ``BUFx12f`` in clusters of at most 12 sinks within
40 um, as in the partition. A first tree of this session, still on the
estimated views, showed where the top's spread came from: the 98 element
flops in the west margin were reached through the middle channel and the
margin in unbuffered runs of up to 176 um, and arrived at 412 to 480 ps
against a 362 ps mean. ``cts_edge.tcl`` now takes their ten leaf buffers off
the tree and hangs them on a buffered trunk of their own, fed from the tree
net that lands them nearest the core registers' mean.

``make top-clock-report`` after the tree (placement parasitics, ps):

.. list-table::
   :header-rows: 1

   * - Item
     - ``top_route_03``
     - This run, SS
     - This run, FF
   * - partition figure from the clock view
     - 143.4
     - 189.6
     - 131.5
   * - top registers
     - 362.5 to 486.4, mean 405.5
     - 423.2 to 514.3, mean 479.7
     - 264.8 to 338.6, mean 309.1
   * - top register spread
     - 124.0
     - 91.0
     - 73.8
   * - partition clock pins
     - 219.4 to 242.3
     - 239.3 to 260.3
     - 160.4 to 201.1
   * - partition registers' mean less top registers' mean
     - -30.7
     - -39.9
     - +3.6

The element flops land at 444.5 to 482.0 ps (SS), mean 475.0, beside a
474.9 ps core mean. Port registers at SS, against the mean of all core_clk
register clock pins (473.7 ps): element flops -28.2 to +8.7 ps, ``beam_data``
registers -44.3 to +10.7 ps, retiming flops +9.8 to +35.3 ps, all inside the
47 ps that sign-off allows.

Two weaknesses stand. The partition's own registers spread over 78 ps (SS)
behind its clock pin, so flat skew within 100 ps needs the top's registers
and the partitions' to overlap almost exactly; at SS the partitions sit
40 ps early, at FF 4 ps late, and no single shift of the partition pins
serves both corners. The tree's last-level skew also stays at 91 ps at SS.

Hold buffers: 162 at placement, 1,018 after the tree, 76 at global route
(508, 1,587 and 696 in ``top_route_03``).

Global route
------------

No overflow, 417,918 um. Repair at global route ends at setup +0.04 ps and
hold +10.0 ps (98 setup endpoints before it, worst -40.5 ps in the IFFT
twiddle multiplier and the synthesis filter). The ``scan_out`` miss of
``top_route_03`` (-70.7 ps) is gone. 41,231 cells, SLVT 3.01%, scan wiring
4.90% of signal wire by HPWL (a miss).

Detailed route
--------------

``make top-route`` in 1 h 59 min at 8 threads, shared for its first hour
with a second build of both levels that was then stopped. Violations by
pass: 17,495, 3,028, 2,317, 193, 30, 7, 7, 0. The last seven were shorts
and spacing faults on M2 and M3 at x = 199 um, y = 15 to 29 um, among the
write-data nets of the first history memory and their hold buffers; the
seventh pass cleared them. The M2 fault at ``u_part2``'s west edge of
``top_route_03`` did not come back.

Sign-off and flat timing of the routed top
------------------------------------------

``make top-final`` on this base database, then ``signoff run
signoff/washita_dbf.toml -D final=build/washita_dbf/results/asap7/washita_dbf/base
--out build/signoff/washita_dbf_base -j 6`` (excerpt in
``runs/excerpts/top_route_04_signoff.txt``, worst paths of each mode and corner
in ``runs/excerpts/top_route_04_worst_paths.txt``): ``SIGNOFF FAIL``, 23
passed. Against ``top_route_02``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``top_route_02``
     - This run
   * - slack
     - setup -6.9 ps; ``scan_out`` -140 ps; hold -63.6 ps SS, -44 ps FF
     - setup met everywhere (+5.6 ps); hold met at SS; -11.3 ps at FF in
       ``shift`` and ``capture`` on 4 endpoints, ``u_ahb_bridge/request`` into
       the bridge's request synchronizer
   * - electrical
     - 31 slews, worst 0.72 ns
     - 34 slews at SS, worst 0.90 ns at the test clock mux inputs
   * - clocks
     - port skew 56 ps (``u_elem_input``)
     - port skew 47.25 ps against 47.06 ps, 5 ``beam_data`` registers in ``bist`` at SS
   * - ir
     - stopped on its sources
     - 1.23% (VDD) and 1.67% (VSS) against 1.9%; only the stale pending row failed
   * - macros
     - old partition LEF
     - passes (only the stale pending row failed)
   * - drc
     - not reached
     - 2,956 ``M4.W.3`` markers, all inside partition footprints (see below)

Every ``M4.W.3`` marker lies inside a partition's footprint. The one traced
(5.592, 7.368 um, in ``u_part2``) is the M4 pad of a ``via4_5`` array that
joins the partition's M5 straps to the M4 supply pin of
``u_analysis.g_history[0].u_macro``. The partition's own run takes its
memories as black boxes with their LEF pins, which widen those pads, and
passes drc; the top's run names only its own memories so, and the
partition's memories have no layout in its GDS. This stands as a ``tool:``
row in ``signoff/pending``. The worst slews are on ``test_mode``, which runs
unbuffered from its port at the south edge to the test clock mux, about
200 um away: the flow buffers no port held by case analysis, and its repair
left the net. The ECO round's ``repair_design`` took the routed input from
34 to 33 slews by its own count, and its timing repairs to 3; that round has
not yet given a routed database. The ``record`` check failed because this run,
without ``--record``, was compared with ``top_route_02``'s figures.

``make flat-timing`` on the same database (excerpt in
``runs/excerpts/top_route_04_flat_timing.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - ``top_route_03``
     - This run
   * - insertion, latest sink, SS
     - 472.3 ps
     - 498.6 ps (limit 595)
   * - skew, SS and FF
     - 139.4 and 134.5 ps
     - 120.1 and 88.7 ps (limit 100)
   * - register means at SS, top and partitions
     - 387.2 and 422.2 ps
     - 459.7 and 418.1 ps
   * - setup, ``func`` and ``bist``
     - -217.1 ps (``scan_out``)
     - +5.6 ps at SS
   * - hold, ``func`` and ``bist``
     - +7.0 ps SS, -12.1 ps FF
     - +7.9 ps SS, +0.1 ps FF
   * - hold, ``shift`` and ``capture``
     - -17.3 ps FF
     - -20.0 ps SS, -11.3 ps FF (AHB ``hwdata`` inputs, the request synchronizer)

At SS the top's registers sit 41.6 ps after the partitions', where the clock
report at the tree predicted 39.9 ps. The test modes' hold misses are on the
AHB half, which the flow repairs only in the functional mode.

``make scan-top`` on it: 8 chains of 651 and 652 flops, 984 lockup latches,
every branch change covered, the shift simulation of its final netlists
passes on all 40 chains, and scan wiring is 5.03% of the routed signal wire
(16,537 of 328,455 um), against 3%. ``make targets-top``: all targets pass
but the scan wiring of both levels.

ECO round
---------

``make top-eco`` stopped once more on ``DRT-1231`` (``SE`` of
``u_band_library/port_wdata[135]``), and its handler found no pin, since the
error carries only its code. The handler now reads the pin from the router's
log. On the second try it moved that flop by one row, took out the wires of
its 5 nets and routed again, but the failed route had left the database
without wires, so the router began from scratch (17,728 violations after its
first pass).

Its routing from scratch went 17,728, 2,946, 2,359, then down to 5 and 4
violations by the sixth pass, and stayed at 4 through the stubborn-tile
passes, each of which took 10 to 20 minutes. The round's detailed route runs
with the router's default pass limit, so it had not ended when this record
was written, two hours after the round began. The round's own figures before
routing (its extraction of the routed input and the repairs on it): setup
+5.6 ps, hold +0.1 ps and 34 slews on the input; setup +19.5 ps, hold +9.5 ps
and 3 slews after its repairs, with 106 cells new, resized or moved.

Next: a failed detailed route must not leave the round without wires (write
the database before routing and read it back for the retry, so that only the
moved cell's nets are routed again); bound the round's passes; buffer
``test_mode`` at its port; and bring the top's registers onto the
partitions' at SS without losing FF.

The round then ended: 0 violations after its stubborn-tile passes, 2 h 17 min
in all (8,249 s). Its own routed figures: setup +1.5 ps, hold +0.3 ps, 34
slews. ``make top-handoff`` wrote the views, and ``signoff run
signoff/washita_dbf.toml -j 8 --record`` on the ECO database (excerpt in
``runs/excerpts/top_route_04_eco_signoff.txt``, worst paths in
``runs/excerpts/top_route_04_eco_worst_paths.txt``) ended ``SIGNOFF OPEN
washita_dbf``: 25 passed, and every failure is on a pending row:

.. list-table::
   :header-rows: 1

   * - Check
     - Base layout
     - After the ECO round
   * - slack
     - setup +5.6 ps; hold -11.3 ps at FF in ``shift`` and ``capture``, 4 endpoints
     - setup +1.5 ps; hold -10.2 ps at FF in ``shift`` and ``capture``, 6 endpoints
   * - electrical
     - 34 slews at SS, worst 0.90 ns (``test_mode`` at the test clock mux)
     - 34 slews at SS, worst 0.89 ns (the same net)
   * - clocks
     - port skew 47.25 ps, 5 of 181 port registers
     - port skew 47.09 ps against 47.06 ps, 3 of 181 port registers
   * - ir
     - 1.23% VDD, 1.67% VSS
     - the same
   * - drc
     - 2,956 ``M4.W.3`` markers in partition footprints
     - the same rule, a ``tool:`` row

``make flat-timing`` on it (excerpt in
``runs/excerpts/top_route_04_eco_flat_timing.txt``): insertion 499.6 ps at
SS, skew 119.4 ps at SS (miss) and 88.9 ps at FF, setup and hold met in
``func`` and ``bist`` at both corners (setup +1.5 ps, hold +2.9 ps at FF),
hold -20.1 ps at SS and -10.2 ps at FF in ``shift`` and ``capture``.
``make scan-top``: all 40 chains shift in simulation of the final netlists,
scan wiring 5.05%. ``make top-sources-check``: 0 of 567 sources off the M9
wires. The round's hold repair works in the functional mode only, so the
test modes' hold misses stay.

Layout pictures: ``runs/top_route_04.png`` (merged GDS of the base layout)
and ``runs/top_route_04_eco.png`` (after the ECO round), both from ``make
top-gds-picture``.

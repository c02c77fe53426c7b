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

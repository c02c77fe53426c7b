Top: rebuilt on the signed-off partition's views
================================================

This run takes the top from synthesis again, on a clean checkout (commit
``9272f88``) and the hand-off views of the partition's fifth layout, stage by
stage as ``make signoff`` runs them, at 8 threads. Against ``top_route_02`` it
changes two things:

- The top's clock tree is balanced to the partition's routed view, whose
  ``max_clock_tree_path`` is 143.4 ps at SS, instead of the 280 ps budget view
  that ``top_route_02`` was built on before the partition had a tree (review
  finding R8).
- The M9 straps are centred on their offsets and spaced 5.28 um, as the grid
  generator kept them, and the sign-off's bump sources were regenerated to
  match. ``make top-sources-check`` finds all 567 points on M9 wires of their
  net; on the old sources it found 210 VDD and 168 VSS points off them, which
  is why the first sign-off's ``ir`` check stopped.

Clock tree
----------

``make top-clock-report`` after the tree, functional mode at SS (placement
parasitics)::

    partition insertion from dbf_partition_slow.lib: 143.4 ps
    core_clk: top registers           6097  min  362.5  max  486.4  mean  405.5  spread  124.0
    core_clk: partition clock pins       4  min  219.4  max  242.3  mean  231.3  spread   22.9
    partition registers' mean 374.8, top registers' mean 405.5, difference +30.7

In ``top_route_02`` the two means were 94.5 ps apart in flat timing. Two
weaknesses stand: the top's own registers spread over 124 ps, more than the
100 ps flat skew allowed, and the partition view's 143.4 ps is about 60 ps
under the partition's register latency seen in the flat timing of
``top_route_02`` (about 200 ps behind its clock pin). Read in one ``openroad``
session as ``views.tcl`` sets it up (SS libraries, ``views.sdc``, the final
SPEF), the partition's 4,043 register clock pins arrive at 152.6 to 231.0 ps,
mean 189.6 ps, where the view written from that session states 68.2 ps
(``min_clock_tree_path``) and 143.4 ps (``max_clock_tree_path``). The tree is
balanced to the view's figure, so the top's registers sit about 15 ps ahead of
the partitions' real mean, not 30.7 ps behind it; the view's clock-tree figure
should be set to the measured register mean before the top's tree is built.

The flow added 508 hold buffers at placement, 1,587 after the tree and 696 at
global route.

Global route
------------

No overflow, 424,430 um of wire. Setup after repair at global route is
-70.7 ps on 29 endpoints, led by ``scan_out[21]``: the partitions' chain end
latches open half a period late, and their ``scan_out`` paths cross the
channel to the south edge, where the specification gives the port 40% of the
period in every mode. This is the ``output_setup`` miss of ``top_route_02``;
routing does not close it, and the fix is a retiming flop for each partition
chain at the top, near its port. Hold is met at global route with a 10 ps
margin.

Detailed route and flat timing
------------------------------

Detailed routing ran alone on the machine in about 1 hour 35 minutes (19,654,
3,455, 2,414, 297, 90, 26, 3, 2 violations) and then stopped at 1 violation for
the rest of its passes: an M2 spacing fault between ``net536`` and the
obstruction of ``u_part2`` at its west edge (x = 5.39 um), moving along the
edge from pass to pass. ``make top-final`` merged the partition's GDS.

``make flat-timing`` on this ``base`` database (excerpt in
``runs/excerpts/top_route_03_flat_timing.txt``), against ``top_route_02``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``top_route_02``
     - This run
   * - insertion, latest sink, SS
     - 576.2 ps
     - 472.3 ps
   * - skew, SS and FF
     - 204.3 and 123.9 ps
     - 139.4 and 134.5 ps (limit 100)
   * - register means at SS, top and partitions
     - 514.0 and 419.5 ps
     - 387.2 and 422.2 ps
   * - hold, SS
     - -74.0 ps
     - +7.0 ps
   * - hold, FF
     - -51.0 ps (``sum_data`` into the adder tree)
     - -12.1 ps on 32 ``beam_data`` ports (-17.3 ps in ``shift``)
   * - setup, ``func`` and ``bist`` at SS
     - -236.7 ps
     - -217.1 ps on 35 endpoints, ``scan_out`` ports

The top's registers now sit 35 ps ahead of the partitions' instead of 94.5 ps
behind, as the view's clock-tree figure predicted. Skew is still over the
limit, from the top's own spread (113.3 ps at SS) and that offset.

Scan
----

``make scan-top`` on this ``base`` database: 8 chains of 651 and 652 flops,
985 lockup latches, every branch change covered, and the shift simulation of
the final netlists passes on all 40 chains. Scan wiring is 6.55% of the routed
signal wire (22,174 of 338,595 um), against 3%.

ECO round
---------

``make top-eco`` (``repair_design`` first, then setup and hold on the routed
parasitics) stopped in its incremental detailed route, 12 minutes into the
first pass at 1,213 violations, with ``DRT-1231``: the ``SE`` pin of
``u_beam_synth/u_adder_tree/beam1_im[3]`` had no access point. The round's
handler for that error takes out the wires of the net that the message names,
but this pin's net had no wire to take out, since the pin is blocked by its
neighbours after the round's repairs, not by its own net. So the top has no
ECO database, hand-off views or sign-off run on this layout.

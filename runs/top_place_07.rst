Pin buffers with a spaced rule, and delay chains trimmed to one arrival
=======================================================================

Two variants of the top, both from the floorplan of ``top_route_04`` with
``pin_buffers.tcl`` in the placement hook (``TOP_PIN_BUFFERS=1``), flow scripts
of commit ``cae04cb``, 2 to 3 threads beside the release run:

* ``s8``: the pin buffers of ``top_place_06`` with the crossing scan nets on a
  spacing-only rule, through global route and then detailed route.
* ``s8d``: ``s8``'s placement with ``cts_balance.tcl`` in the tree stage
  (``CTS_BALANCE_OFFSET=20``), through global route.

Why ``s7`` did not route
------------------------

The router's report of the 20th pass of ``s7`` (``5_route_drc.rpt-20.rpt``,
kept in the build) was read violation by violation, with each net's rule taken
from ``s7``'s global-route database. Of 259 violations, 258 sit on nets of
the ``scan_crossing`` rule, and 249 of those are ``Rect Only`` (195 on M5, 45 on
M4, the rest on M3 and M6). The doubled width leaves non-rectangular shapes at
bends and vias, which the technology LEF forbids on M2 to M7 (``LEF58_RECTONLY``),
and the router cannot clear them.
They sit where the 64 crossing nets turn, at the south ports and in the middle
channel. The 460 partition pin buffers took no part.

``pin_buffers.tcl`` now gives those nets double spacing only, the kind of rule
that the clock tree's root nets already route with. The rest of the script is
unchanged: 259 port buffers beside their ports, 33 ``test_mode`` buffers in 6
chains, 460 partition output pins buffered, 64 nets on the spaced rule.

.. list-table::
   :header-rows: 1

   * - Global route
     - ``s7`` (double width)
     - ``s8`` (spacing only)
   * - Overflow
     - 0
     - 0
   * - Wire
     - 430,071 um
     - 430,071 um
   * - Setup after repair
     - +0.02 ps
     - +0.024 ps

Detailed routing of ``s8`` started at 3 threads beside the release run's own
detailed route. The two together reached 38 GB of the machine's 47 GB in the
first pass, so ``s8``'s route was stopped there to keep the release run safe.
Whether the spaced rule routes to zero violations is therefore not known, and
``pin_buffers.tcl`` stays out of the default flow (``TOP_PIN_BUFFERS=0``).

Delay chains trimmed (flat skew, third attempt)
-----------------------------------------------

Every top register's clock path in the routed ``top_eco_06`` database was
traced stage by stage in flat ``sta`` at SS and FF. The top's tree is a
trunk of 10 to 16 delay buffers (``delaybuf_*``, BUFx12f, about 15.5 ps at SS
and 10.5 ps at FF each) ahead of the leaves and clock gates. The builder gave
the chains ahead of different register groups different lengths: the reorder
entries sit behind 14 and arrive at 480 to 498 ps at SS, the filter's
coefficient registers behind 10 at 401 to 404 ps. That alone is most of the
top's 97.5 ps spread at SS (73.4 ps at FF).

``cts_balance.tcl`` groups the top's registers by the last delay buffer ahead
of them, and moves each group to the partitions' register mean at SS plus
``CTS_BALANCE_OFFSET`` by taking single-fanout buffers out of its chain or
adding ones of the same kind. Moving whole stages of one kind shifts SS and FF
in the same ratio. Groups nest, so it runs up to three passes. In ``s8d`` it
took 12 buffers out and put 4 in, and the group means went from 424.8 to 505.4
ps to 452.8 to 466.3 ps on the flow's estimates
(``runs/excerpts/top_place_07_cts_balance.txt``).

.. list-table::
   :header-rows: 1

   * - At global route, placement estimates
     - ``s8``
     - ``s8d``
   * - Top registers at SS
     - 429.9 to 515.6 ps, mean 478.3
     - 429.0 to 510.4 ps, mean 468.5
   * - Top registers at FF
     - 278.9 to 341.9 ps, mean 308.2
     - 278.1 to 343.0 ps, mean 303.2
   * - Top against partitions' mean, SS / FF
     - +38.4 / -4.5 ps
     - +28.7 / -9.6 ps
   * - Hold buffers after the tree, at global route
     - 1,250, 285
     - 1,319, 638
   * - Setup after repair
     - +0.024 ps
     - +0.042 ps

The group means line up, but the top's spread hardly moves (85.8 to 81.4 ps at
SS, 62.9 to 64.9 ps at FF). What is left lies inside the groups and outside
them: the 32 chain retiming flops at 509 to 510 ps, the IFFT and its feed at
440 to 502 ps inside their groups, and the element port registers' own branch at
429 ps. Taking the partitions' register spread from flat timing (83.4 ps at SS,
76.0 ps at FF, ``top_eco_06``) around their mean, flat skew would come to
about 110 ps at SS against 115 ps for ``s8``, and stay near 81 ps at FF. The
attempt is not enough on its own, so ``CTS_BALANCE_OFFSET`` stays empty in the
flow and the variant was not routed. Closing flat skew needs the partition's
own spread reduced in a partition rebuild, and the builder's spread inside the
top's large groups.

The trace lines came from ``sta`` scripts outside the flow; the figures above
are from the flow's logs and ``make top-clock-report TOP_REPORT_STAGE=5_1_grt``
(``runs/excerpts/top_place_07_clock_arrivals.txt``).

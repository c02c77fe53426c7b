Top: detailed route, GDS and first sign-off
===========================================

The top's detailed route ran again from the global route of ``top_route_01``
(flow scripts of commit ``029022e``), at 8 threads beside the partition's fifth
layout, and this time to the end.

Detailed route
--------------

It converged in 3 hours 53 minutes with a peak of 21.8 GB::

    Number of violations = 18233     first pass
    Number of violations = 3235
    Number of violations = 2477
    Number of violations = 212
    Number of violations = 81
    Number of violations = 7
    Number of violations = 0

``make top-final`` then placed fill, wrote the final database and merged the
partition's GDS of ``dbf_partition_route_05`` into the top's (3 minutes). The
closing ECO round of the top (``make top-eco``) has not been run: its detailed
route would have taken most of what was left of the session. The top's
sign-off, flat timing and scan checks below judge the ``base`` variant's
``6_final`` database, with ``-D final=build/washita_dbf/results/asap7/washita_dbf/base``.

The picture ``runs/top_route_02.png`` (``make top-gds-picture``) is the merged
GDS up to M7: the four partitions with their macros at the corners, the
centre column with the band library and synthesis memories, and the library
broadcast on M7 running north to south through it.

Scan
----

``make scan-top`` on the final database: 8 chains of 651 and 652 flops, 982
lockup latches, every branch change covered, and the shift simulation of
``6_final.v`` with the partition's ``6_final.v`` passes on all 40 chains at the
top's ports. Scan wiring is 6.64% of the routed signal wire (22,534 of 339,271
um: 16,531 um on scan-only nets, 6,002 um of scan branches of shared nets),
against 3%. ``make targets-top`` passes every other target: outline 360.072 x
240.030 um (1.5:1), channels of 9.91 to 10 um, nothing routed above M7, SLVT
1.6% at the top and 16.5% in the partition, and the chain lengths and balance
of both levels.

Sign-off
--------

``signoff run signoff/washita_dbf.toml -D final=... --record`` on the ``base``
variant failed. Passed: lock, placement, size, grid, design, crossings, equiv,
bench, parasitics, corners, coverage, power, lvs, routing, exceptions,
constrained, sdc and gatesim (22 of 22). Failed:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``structure``
     - ``htrans[0]`` unread
     - an AHB-Lite slave reads ``htrans[1]`` only; now allowed with its reason
   * - ``electrical``
     - 31 pins over the slew limit, worst 0.72 ns
     - no repair after routing; the ECO round's ``repair_design`` is for this
   * - ``slack:setup``
     - -6.9 ps on 7 endpoints
     - IFFT twiddle paths
   * - ``slack:output_setup``
     - -140 ps on 32 ``scan_out`` ports in ``func`` and ``bist``
     - the partitions' chain ends drive the top's ports through the channels
   * - ``slack:hold``
     - -63.6 ps at SS, -44 ps at FF, about 337 endpoints
     - partition ``sum_data`` into ``u_adder_tree``; see flat timing
   * - ``macros``
     - partition VDD and VSS pins differ
     - the top was built on the partition's LEF before M6 went to 2.7 um
   * - ``ir``
     - error: sources on no M9 wire
     - bump points and the top's M9 straps disagree
   * - ``clocks``
     - port skew 56 ps on 48 of 149 port registers
     - ``u_elem_input``

Flat timing
-----------

``make flat-timing`` on the same database failed 20 items. At SS the top's
registers sat at a mean of 514.0 ps and the partitions' at 419.5 ps: the top
tree was balanced to a 280 ps partition latency, where the routed partition
has about 206 ps. Hence skew 204.3 ps at SS and 123.9 ps at FF (limit 100 ps)
and hold -74.0 ps at SS and -51.0 ps at FF on ``sum_data`` into the adder
tree. Insertion is 576.2 ps at the latest sink, within 595 ps. Shift and
capture setup are met (+664 and +670 ps); ``func`` setup misses by 236.7 ps on
the ``scan_out`` ports as above.

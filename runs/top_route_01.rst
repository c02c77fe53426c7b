Top: placement to detailed route on the routed partition's outline
===================================================================

The top was built again from synthesis for the partition outline of
``dbf_partition_route_02`` (132.936 x 110.760 um), which makes the die 360.072 x
240.030 um (``flow/washita_dbf/geometry.tcl``). The partition LEF came from its
floorplan and its Liberty views from the placement of run
``dbf_partition_route``, since the pins are the same. The flow ran at 4 threads
through global route and at 8 for detailed routing.

Scan
----

``scan_stitch.tcl`` now runs after global placement at the top too, with 8
chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. It stitched 5,211 flops in
chains of 651 and 652, with 11,233 um of links, and put in 982 lockup latches.
The top's 47 clock gates and the test-mux branch leave many short gated
branches side by side in the channels, and the walk takes at most 3 um of extra
wire to stay on a branch, so chain 0 alone changes branch 339 times. That
count is a weakness of the walk, not of the targets, and costs a clock sink and
a cell at each change.

Clock tree and global route
---------------------------

The tree was built against the partition's 280 ps budget view. The core
registers' mean arrival at SS is 535 ps. The band library and synthesis history
macros were tapped 20 to 60 ps ahead of their input registers.

.. list-table::
   :header-rows: 1

   * - Stage (flow SDC)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers added
   * - Placement after repair
     - +0.6
     - 
     - 162
   * - Clock tree, before repair
     - -110.4
     - -139.3
     - 
   * - Clock tree, after repair
     - -0.6
     - +8.7
     - 982
   * - Global route, after repair
     - +0.07
     - +10.0
     - 15

Global route used 18.9% of the resources to M7 (M2 26.4%, M3 24.5%, M4 20.4%,
M5 17.5%, M6 9.5%, M7 9.8%), 427,746 um of wire, with no overflow.

Detailed route
--------------

The first detailed route (``make ORFS_THREADS=8 top-route``) was killed by the
kernel's out-of-memory handler 2 hours 44 minutes in, during its fourth pass,
with 22.7 GB in use while the partition's second route and a power-grid
experiment ran beside it::

    Number of violations = 18233     first pass, 48 minutes
    Number of violations = 3235
    Number of violations = 2477
    Completing 30% with 1735 violations.
    Command terminated by signal 9

It was started again from the same global route. The top's GDS, its sign-off
run, flat timing and the scan checks on its final netlist wait on that route.

The picture ``runs/top_route_01.png`` (``make top-picture
TOP_PICTURE_STAGE=5_1_grt``) shows the top at global route: the four partitions
at the corners, the top's memories in the centre column, and the top's logic
around them, coloured by module.

``signoff run signoff/washita_dbf.toml --early
build/washita_dbf/results/asap7/washita_dbf/base/5_1_grt.odb``, with the views of
the routed partition (``dbf_partition_route_03``), passes every check that an
early run makes: taps on all 42,091 cells, sdc (40 items), constrained (33) and
exceptions (3), over 52,020 timed endpoints.

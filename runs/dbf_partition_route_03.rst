Partition: second route with port buffers and port-register taps
==================================================================

This run starts again from the floorplan of ``dbf_partition_route_02`` and
changes three things that its sign-off found:

- ``scan_stitch.tcl`` puts a ``BUFx4`` beside each ``scan_out`` pin, since the
  flow buffers the ports while tie cells still drive the scan outputs.
- ``cts_post.tcl`` moves each port register that lies more than 25 ps from the
  mean arrival of the port registers onto the free-running tree net that
  brings it nearest the mean. The port registers are found by tracing the
  netlist from the data ports through combinational cells.
- The chain end latches lead that mean by 35 ps instead of 100 ps, to stay
  inside the 47 ps that port registers may stray.

The flow ran at 8 threads, from placement to GDS in about 80 minutes.

Flow
----

The tree step moved 17 port registers, all of them element-input registers
(``u_frame.data_q``, ``valid_q``, ``sof_q``) that had arrived 25 to 38 ps after
the mean of 246.6 ps. The registers then spread from 229.6 to 285.1 ps at SS,
against 157 to 308 ps in the first run. The end latches landed at 220.9 ps
against a target of 211.6 ps, and the ``scan_out`` ports stayed 3.6 to 7.2 ps
short on the flow's estimates. The flow added 335 hold buffers at placement,
887 after the tree and 133 at global route (1,355 in all, against 1,504).
Detailed routing converged in 51 minutes (12,855, 1,779, 1,347, 37, 2, 0
violations), with a peak of 14.7 GB.

Sign-off
--------

``signoff run signoff/dbf_partition.toml -j 6 --record`` took 31 minutes and
ended ``SIGNOFF FAIL`` with 24 checks passed and ir, slack and clocks failed. It
wrote the first rows of ``runs/signoff.csv``. The unread ``test_mode`` input,
the port buffers and the port skew now pass.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - ``slack:output_setup/func/SS`` and ``bist``
     - -2.2 ps on 3 ``scan_out`` ports
     - The latch opens half a period after its last flop. A 35 ps lead,
       which port skew allows, is not quite enough with the port buffer.
   * - ``slack:hold/*/FF``
     - -7.6 ps on 10 paths
     - ``u_frame.data_q`` to ``u_analysis.x_re_1``: the moved registers now
       launch earlier, and the flow's hold repair saw 18 ps more slack on
       these paths than sign-off.
   * - ``clocks:slew/*/TT``
     - 127 ps against 60 ps on 15 clock pins
     - The moved registers hang on mid-tree nets tens of microns away. They
       need a leaf buffer of their own beside them.
   * - ``ir``
     - 2.70% VDD, 2.76% VSS
     - Unchanged from ``dbf_partition_route_02``, since the grid is the same.

Setup slack is -2.2 ps and hold slack -7.6 ps over all modes and corners; every
other timing item passes. Gate-level simulation (22 items), DRC, LVS,
equivalence, the RTL comparison, coverage and mutants pass.

The project's own checks on the final database (``make scan-partition
partition-targets``): the floorplan check passes (54.2% of the core, 16.5% SLVT,
chains of 495 and 496), every chain shifts in simulation of ``6_final.v``, and
scan wiring is 3.38% of the routed signal wire (5,186 um of 153,240 um) against
3%.

Power grid
----------

A macro grid with M5 straps every 1.08 um over the macros builds with
``pdngen`` once its halo is zero, and so does a core grid with M5 every 2.7 um
(the two together with a 1 um halo stopped with PDN-0179). Its effect on the
drop has not been measured, since rebuilding the grid on the routed database
for OpenROAD's own analysis had not finished when the top's route needed the
memory, and it has not been run through the flow.

ECO round
---------

``make partition-eco`` was run on this database with sign-off's parasitics. It
read the same misses as sign-off (setup -2.1 ps on 3 endpoints at SS, hold
-7.6 ps on 10 at FF) and added 75 hold buffers for the 88 endpoints that miss
the 10 ps margin. Setup repair made no move on ``scan_out[6]`` (-0.4 ps on its
estimates). The round was stopped 20 minutes into its detailed route, to give
the top's route the memory, so it has no routed result or sign-off run.

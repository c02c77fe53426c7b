signoff_05: first make signoff of the modified DFT banks (stopped at the top's global route)
===========================================================================================

``make signoff FLOW_THREADS=10`` from a clean checkout of ``5481118``, the first commit
with the modified DFT banks, the BIST stop mend, the falling-edge TAP update and the
power window, started at 13:23. The partition went to GDS and its hand-off views in
1 h 40 min. The top's global route crashed twice, so the run did not reach the top's
sign-off. The partition's sign-off was run by hand on the partition build while the top
ran (``signoff run signoff/dbf_partition.toml --out build/signoff/p05 -j 4``, 32 min),
with ``make scan-partition`` and the floorplan check.

Partition
---------

Detailed routing converged in 36.5 min at a peak of 21.3 GB (19,697, 2,879, 2,152, 76, 5,
4, 4, 0 violations), and the ECO round's route in 8 passes to 0. The ECO round left the
eight ``scan_out`` ports 15.7 ps short in its own timing, and routed 17.7 ps short.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - sign-off
     - ``SIGNOFF FAIL dbf_partition``: 24 passed; failed size, ir, slack, record; goals open
   * - ``slack``
     - -17.2 ps at SS in ``func`` and ``bist``, 8 of 115 output endpoints
       (``scan_lockup_2_17/Q`` to ``scan_out[2]``); every register path and hold met
       (hold +10.0 ps)
   * - ``ir``
     - VSS 0.515% against 0.5% at a clock buffer at (126.5, 9.2) um; VDD passes
   * - ``power``
     - 83.1 mW over 39,221 to 39,469 ns, the band switch inside the stream (47.7 mW over
       the whole run before)
   * - ``size``
     - the check passes; its pending row had nothing under it and is removed
   * - ``record``
     - every size figure moved with the new banks (die 20,302 um², cells 63,983)
   * - ``goals``
     - die 20,302 um² against 15,000 (pending)
   * - gatesim, equiv, lvs, drc, clocks, electrical, crossings, coverage, mutants
     - pass
   * - ``make scan-partition``
     - pass: 8 chains of 712 to 732 flops, 71 lockup latches, scan wiring 2.76%, shift
       simulation of every chain
   * - floorplan check (routed)
     - pass: 155.928 x 130.2 um, 54.1% of the core

Check lines are in ``runs/excerpts/signoff_05_partition.txt``.

The ``scan_out`` miss has a plain cause. ``cts_post.tcl`` hangs the chain end latches on
a shared tap buffer and aims them 25 ps ahead of the port registers' mean. On the larger
outline the nearest tree net to the latches is 31 um away at 232.0 ps, and with the
buffer and its wire they came at 265.2 ps, only 14 ps ahead. The script now aims 40 ps
ahead and may hang the latches straight from a tree net. Rerun on the CTS stage of
``bank_layout_01``'s placement of the same netlist, it put them at 245.8 ps, 19.4 ps
earlier, which should clear the 17.2 ps miss. The lead stays inside the 47 ps that port
registers may stray from the mean.

The VSS drop sits under a clock buffer at the south edge, on M1 and M2 rails that run up
to 1.35 um to the next M5 strap. ``pdn.tcl`` now puts the M5 straps every 1.35 um, which
halves that run. M5 carries under 3% of the partition's signal wire. Neither change has
been through a whole run yet.

Top
---

Synthesis, floorplan, placement and the tree ran. At global route the flow's timing repair
crashed with signal 11 (``Command terminated by signal 11``) after its 420th move, with
the worst path at -25.2 ps on the synthesis filter's partial sums
(``u_beam_synth/u_filter/a_low[0][35]``). ``make -j1 top-grt`` crashed at the same move
again, and a third time with ``SKIP_LAST_GASP=1``. With ``SKIP_INCREMENTAL_REPAIR=1`` on the
command line global routing finished in 4 min with no overflow, and the top's
``config.mk`` now sets it, so that the ECO round repairs on the routed database. The top's
detailed route was then started by hand in the same folder (``make -j1 top-route``), so
from the global route on this build is no longer a clean-checkout run of ``5481118``.

A second ``make signoff`` in the same folder, meant to resume at the top's global route,
ran the partition's ECO round again first, because ``partition-eco`` has no file
prerequisites, and that step empties its results folder. It was stopped at once. The
hand-off views, which the top reads, were untouched, but ``eco/6_final`` of the partition
is gone from this build. A resumed run has to skip that target.

Not run: the top's route, ECO rounds and sign-off, flat timing, ``make scan-top``,
``make targets-top``, ``make top-sources-check``, ``make partition-memory-vias`` and
``make bist-sequence``.

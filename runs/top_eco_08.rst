Top ECO round on placement estimates under the SPEF
===================================================

``signoff_06``'s first top ECO round failed setup by 83.2 ps behind its own
long-wire buffer, and the top had 54 slew pins and one register clock pin at
86.8 ps of slew. The round had timed its repairs on the input's SPEF alone, so
repair_design saw every net that it made without wire (EST-0027) and put a
BUFx2 beside its driver, 159 um from its load. This run repeats the round on
``signoff_06``'s routed top (its ``5_route.odb`` and partition views) with the
changes of commits ``10e6115`` and ``46d7742``, in variants of the same build,
routed at 12 threads. The routed round is judged with ``signoff run --only
slack,clocks,electrical -j 3`` on its own database (``-D final=``).

The round now loads placement estimates first and the SPEF over them, so the
nets that it changes are estimated again while every routed net keeps its
extraction. The estimator stops on edits made through the database once its
estimates are in (EST-0104), so those come first: a ``tck`` synchronizer flop
left on a trunk net of eleven leaf buffers moves to the nearest leaf, and nets
from ports and partition pins over the slew limit get buffer chains
(``test_mode`` from the south edge to the test clock mux, the partitions'
``scan_out`` to their retiming flops, 32 ``scan_in`` ports). At global route,
after the round, a new 159 um net still read -59 ps, so repair_design now
leaves no wire over 120 um without a repeater.

.. list-table::
   :header-rows: 1

   * - Variant, wire limit
     - Repeaters
     - Setup at global route
     - Slew pins at global route
   * - none
     - 8
     - -59.0 ps
     - 51
   * - 150 um
     - 41
     - -16.0 ps
     - 47
   * - 120 um (routed)
     - 164
     - +6.3 ps
     - 2
   * - 80 um
     - 1,360
     - +27.9 ps
     - 2

The 80 um variant began its detailed route with 12,820 violations and was
stopped. The 120 um variant routed to 0 violations in two tries: the first
stopped with DRT-1231 after 75 minutes, the retry took 64.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - ``signoff_06``, first ECO round
     - This run
   * - setup, ``func`` at SS
     - -83.2 ps, 7 endpoints
     - -25.2 ps, 20 endpoints (synthesis filter and IFFT twiddle registers)
   * - slew pins at SS
     - 54
     - 2 (the test clock mux, 0.46 ns)
   * - clock pin slew at TT
     - 86.8 ps
     - 36.7 ps
   * - port skew at FF
     - 49.1 ps
     - 68.4 ps
   * - hold, ``shift`` and ``capture`` (left to the test-mode round)
     - -26.8 ps
     - -26.0 ps

Three misses remain. Setup: the round met +0.3 ps on its estimates and read
-25.2 ps routed, on registers whose cells it had resized, so the top's round
now repairs to a 30 ps margin; on the same input that gives +30.0 ps before
routing and +31.8 ps at global route, not yet routed. Slew: ``test_mode``'s one
chain ended at the centre of loads that lie up to 320 um apart, so a net whose
loads lie apart now gets a chain for each load (22 buffers in six chains for
``test_mode``, not yet routed). Port skew: the 16 retiming flops of the east
partitions hang on two leaves fed by one 149 um trunk wire, whose capacitance
rose from 21.1 to 30.7 fF at FF once the new scan nets were routed beside it,
19 ps later than before. That trunk is not changed by this round and has no
spacing rule; it stays open.

The picture is the routed result, drawn by ``make top-picture`` from its final
database (``runs/top_eco_08.png``).

Test-mode ECO round to the end, with the functional recheck
===========================================================

``make top-eco-test`` on the functional round's result of ``top_eco_05``
(``eco6``), as variant ``eco6_t3`` at 6 threads: the round of ``top_eco_05``
without its slew step, now followed by ``eco_check.tcl``, which times the
routed result again under ``flow.sdc``. This is the stage that ``make
signoff`` now runs last at the top.

From ``6_eco_timing.rpt`` (ps; setup at SS and hold at FF, under
``flow_test.sdc`` unless named):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
     - Hold endpoints
     - Slews
   * - input (``eco6``)
     - 1709.7
     - -11.2
     - 4
     - 33
   * - repaired
     - 1682.1
     - -3.9
     - 1
     - 3
   * - routed
     - 1719.3
     - +1.0
     - 0
     - 34
   * - routed, under ``flow.sdc``
     - +5.3
     - +1.0
     - 0
     -

The route needed one try (0 violations, 0 antenna violations, 3,983 s for the
round). The test-mode hold buffers cost no functional setup: +5.3 ps against
+5.5 ps before the round. Slews are left to the pin buffers of the placement
stage (``top_place_06``), which this database, built before them, does not
have.

Sign-off of the round's result (``signoff run --only slack,clocks,electrical``,
excerpt ``runs/excerpts/top_eco_06_signoff.txt``): slack passes in every mode
and corner (setup +5.3 ps, hold +9.2 ps), and the command asks for the pending
row on test-mode hold to be removed, which was done. clocks stays open on port
skew (47.18 ps on 3 beam_data registers, since this database has no beam
leaf) and electrical on the same 34 slews as ``eco6``. ``make flat-timing``
on it meets hold in every mode at SS and FF (worst +1.1 ps in shift at SS,
against -20.2 ps in ``signoff_01``); flat skew stays at 119.8 ps at SS.
drc, gatesim and the other checks were not run on this database.

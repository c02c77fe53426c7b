Top: ECO round in two sessions, and a test-mode round
=====================================================

All rounds here start from the routed base layout of ``top_route_04`` (its
``6_final.odb``, flow scripts of commit ``2c799b3``) and the partition views
of ``dbf_partition_route_05``. Sign-off figures come from ``signoff run
signoff/washita_dbf.toml -D final=<variant> --only <checks>``, which is no
sign-off, and leave ``drc`` out (see the last section).

Route in a session of its own
-----------------------------

In ``top_route_04`` the round's detailed route stopped with ``DRT-1231``, and
the retry in the same session found the database without its wires, so it
routed the whole top again (2 h 17 min). The round now writes
``6_eco_preroute.odb`` after its incremental global route, and
``eco_route.tcl`` routes that file in a new session. On ``DRT-1231`` it adds
the pins from the router's log to ``6_eco_blocked.txt`` and make runs it again
from the same file, moving each blocked cell by the legalizer first (up to
five tries).

``make top-eco ECO_VARIANT=eco6`` at 8 threads (commit ``0ca722c``):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - repair session
     - 106 cells new, resized or moved, 210 nets rerouted, 113 s
   * - route, try 1
     - ``DRT-1231`` on ``SE`` of ``u_band_library/port_wdata[135]``, 20 s into detailed routing
   * - route, try 2
     - flop moved one row, wires of its 5 nets taken out; violations by pass
       442, 304, 310, 32, 4, 4, 0; detailed route 1 h 10 min (peak 21.8 GB)
   * - whole round
     - 84 min with the final report and GDS, against 2 h 17 min for the route alone before

The round's own figures (``6_eco_timing.rpt``, ps):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WC
     - Hold BC
     - Slews
   * - input
     - +5.6
     - +0.1
     - 34
   * - repaired
     - +19.5
     - +9.5
     - 3
   * - routed
     - +5.5
     - +0.7
     - 33

Sign-off (``--only slack,clocks,electrical``): setup +5.5 ps, hold met in
``func`` and ``bist``, hold -11.2 ps at FF in ``shift`` and ``capture`` on 6
endpoints (``u_ahb_bridge/request`` into the request synchronizer), port skew
47.14 ps against 47.06 ps on 3 ``beam_data`` registers, 33 slews at SS, worst
0.90 ns on ``test_mode`` at the test clock mux. That is the picture of
``top_route_04`` after its first ECO round.

Test-mode round
---------------

The functional flow times the crossings between the AHB half and the core
half as asynchronous. In ``shift`` and ``capture`` the test clock mux gives
the AHB half ``core_clk``, so the same wires become core_clk paths with hold
checks that no repair has seen. ``make top-eco-test`` runs a second round
with ``constraints/washita_dbf/flow_test.sdc`` (test mode 1, scan enable
free, 100 MHz).

The first try of it (variant ``eco6_test``, 6 threads) also carried a step
that put a buffer beside the driver of each net with a slew miss that a port
or a partition pin drives, followed by ``repair_design -slew_margin 10``. Its
figures:

.. list-table::
   :header-rows: 1

   * - Check
     - ``eco6``
     - ``eco6_test``
   * - hold in ``shift`` and ``capture`` at FF
     - -11.2 ps, 6 endpoints (request synchronizer)
     - met on those endpoints
   * - hold in every mode at FF
     - met in ``func`` and ``bist``
     - -27.6 ps, 1 endpoint (``u_ifft/u_stage4/line_im[0][31]``)
   * - slews at SS
     - 33, worst 0.90 ns
     - 22, worst 0.80 ns
   * - port skew
     - 47.14 ps, 3 registers
     - 47.22 ps, 4 registers

Every other check of that run passed (``equiv``, ``lvs``, ``gatesim`` 22 of
22, ``ir``, ``crossings``, ``mutants`` and the rest).

The new hold miss came from the slew step. ``line_im[0][15]`` drives both a
short functional path and the chain's scan output buffer 105 um away. The
margin made ``repair_design`` put a BUFx2 (``wire12302``) beside the flop,
which took 22 fF off the flop and 43 ps off the functional path (data
arrival 333.8 ps in ``eco6``, 290.5 ps in ``eco6_test``, against the same
capture clock at 325.6 ps). The net kept its name (``_0022_``) on the flop's
side, and the round's repairs are timed on the input's SPEF, so the flop
still drove the old 23 fF there and the hold repair that followed saw no
miss (worst hold -0.2 ps after the round's repairs). The round's own
extraction after routing gave -25.8 ps.

The driver buffers did little, because the slews come from the wires and
not from the drivers. A partition's ``scan_out`` pin reaches its retiming
flop over about 120 um at the die's edge, and a BUFx4 at the pin still gave
0.45 ns at the far end. The new nets had no parasitics when
``repair_design`` ran (EST-0027), so it left them. The step was taken out of
the flow. A slew step that works needs placement estimates for the nets it
builds and must come ahead of a hold repair on estimates, which was not run
here.

A second try of the test-mode round without the slew step (variant
``eco6_test2``, 4 threads) was started on ``eco6`` and stopped in its second
route pass (186 violations after the first), to leave the cores to the
``make signoff`` run, so the round as it now stands has not been run to
the end.

drc with signoff 1.6d
---------------------

``signoff run --only drc`` on the ECO layout of ``top_route_04`` with signoff
1.6d (43 min at 4 threads) gave the same 2,956 ``M4.W.3`` markers inside the
partition footprints as before, so the row stays a ``tool:`` row. The
command still names only the top's own memories as black boxes with LEF
pins.

make signoff of b9e0b0e from a clean checkout
=============================================

``make signoff`` in a fresh clone of commit ``b9e0b0e``, with an empty build
folder on a newly set up machine, at 12 threads (``FLOW_THREADS``), from 02:43
to 08:24 (5 h 42 min; make exits 2, since project checks failed). The commit
differs from release 1.0 (``1e44d2a``) in the bench (``test=bist_faults``),
scripts that are off by default, the pending list and the top's recorded hold
figure, which was set to the one that ``release_1_0``'s sign-off measured. A
partition run at 3 threads (``dbf_partition_cts_01``), a flat timing run and CI
shared the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Result
   * - partition to global route, detailed route
     - 02:57, 03:18
     - violations by pass 13,879, 2,155, 1,717, 84, 3, 3, 0, as in ``release_1_0``
   * - partition ECO round, views
     - 03:31, 03:35
     - routed setup +3.4 ps, hold +6.8 ps; register clock means 189.61, 151.20
       and 131.53 ps at SS, TT and FF
   * - top to global route, detailed route
     - 04:00, 05:49
     - violations by pass 17,308, 2,995, 2,291, 99, 11, 11, 0
   * - top ECO round
     - 06:41
     - ``DRT-1231`` on the first try, second try 434, 283, 293, 18, 0; setup
       +19.4 ps, hold +9.5 ps before the route (117 hold buffers)
   * - top test-mode round
     - 07:20
     - test-mode hold -12.0 to -3.9 ps on 1 endpoint in the round's own
       estimate (43 buffers); sign-off meets it
   * - hand-off views, sign-off and project checks
     - 07:22, 08:24
     - ``runs/excerpts/signoff_02_*.txt``

Every stage repeated ``release_1_0`` to the violation, and the sign-off figures
equal that run's (top wire 350,670 um, power 229.33 mW, hold +9.7 ps), so the
layout repeats exactly at the same thread count on a different machine.

Sign-off
--------

``SIGNOFF PASS dbf_partition``, 29 passed (setup +1.8 ps, hold +10.0 ps, IR
drop 0.38%). ``SIGNOFF OPEN washita_dbf``, 28 passed, with ``electrical`` and
``drc`` open on their pending rows::

    OPEN  electrical   13 of 25 items passed, 316 s
            fail slew/func/SS: 34 pins over; worst u_ahb_clock_mux/u_mux/A2 0.8824 ns (at most 0.32)
    OPEN  drc          3 of 4 items passed, 1720 s
            fail rule/M4.W.3: 2956 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN washita_dbf (not signed off): 28 passed; open: drc, electrical

The drc markers are the same 2,956 as in ``signoff_01`` and ``top_eco_05``'s
retry, so the ``tool:`` row stands. ``record`` and ``clocks``, which failed in
``release_1_0``, pass. The top is not signed off, so ``--release`` was not run.

The drc check was later run again on this run's top alone (``signoff run
signoff/washita_dbf.toml --only drc -j 3``, signoff 1.6d, 54 minutes). It gave the
same result, 3 of 4 items passed and the same 2,956 ``M4.W.3`` markers, so the row
stays a ``tool:`` row.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing``
     - fails on skew only: 119.6 ps at SS (partition registers 379.4 to 462.2 ps,
       top registers 401.4 to 498.9 ps), 88.5 ps at FF; setup and hold met in every mode
   * - ``scan-partition``
     - fails on wiring only, 3.29% (800 um of scan-only nets, 4,292 um of branches);
       shift simulation passes on 8 chains
   * - ``scan-top``
     - fails on wiring only, 5.04% (10,525 um of scan-only nets, 6,042 um of
       branches); shift simulation passes on 40 chains
   * - ``targets-top``
     - fails on scan wiring only; SLVT 3.0% (top), 16.5% (partition)
   * - ``bist-sequence``, ``top-sources-check``, ``partition-targets``,
       ``partition-memory-vias``, ``fourstate``
     - pass

The chain and BIST descriptions in ``doc/generated`` were written again from
this run's final databases; only their headers changed.

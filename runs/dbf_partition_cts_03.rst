Partition chain end latches aimed from every register's mean, routed
====================================================================

``signoff_06``'s partition failed sign-off on its eight chain end latches
alone: ``scan_out`` missed setup by 3.5 ps at SS and the latches' clock pins saw
67.3 ps of slew at TT. The tree step had aimed them 40 ps ahead of the port
registers' mean, which lies 14 ps after the mean of every register that the
port budgets count from, and had hung them straight on a mid-tree net 43 um
away. Commit ``1f07487`` aims them from the mean of every register and drops
any clock choice over 40 ps of slew.

This run takes ``signoff_06``'s placement (commit ``142738c``) through the
changed tree step, global and detailed route at 13 threads, and the ECO round
of commit ``10e6115`` (placement estimates under the SPEF), in a build folder
of its own. Sign-off is ``signoff run signoff/dbf_partition.toml -j 2`` on
that build with the limits of commit ``53c8123``.

.. list-table::
   :header-rows: 1

   * - Item
     - ``signoff_06``
     - This run
   * - ``scan_out`` setup at SS (``func``, ``bist``)
     - -3.5 ps
     - +24.4 ps
   * - register setup at SS
     - met
     - +6.2 ps
   * - hold at FF
     - +9.8 ps
     - +10.0 ps
   * - worst clock pin slew at TT
     - 67.3 ps (``scan_lockup_1_4``)
     - 18.3 ps
   * - port skew at TT, FF
     - met
     - 19.1 ps, 14.7 ps of 47.1 ps
   * - IR drop VDD, VSS at 83.1 mW
     - 0.27%, 0.30%
     - 0.27%, 0.30%
   * - detailed route, ECO route
     - 0 violations
     - 0 violations (ECO route 3 after its first pass, then 0)

The verdict is ``SIGNOFF FAIL dbf_partition``: 26 checks pass, and ``slack``
and ``clocks`` fail only because their pending rows no longer cover a miss
(``nothing fails under the pending row``), so both rows are removed. ``record``
stays open until a ``make signoff`` renews it. The latch change is part of
``signoff_07``, which builds the partition again from a clean checkout.

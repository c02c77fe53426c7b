Top power grid for the full-load drop
=====================================

``signoff_06``'s top read a VDD drop of 2.46% against its 1.9% share at
385.3 mW over the band switch window (VSS 1.82%). The worst points were the
four partitions, 14.4 to 17.2 mV on VDD, where the top's own cells reached
8.9 mV. This study changed only the grid above M6 on a copy of that run's
routed ECO database and judged each variant with ``signoff run --only ir``
(one run each, the same power and limits).

Cause
-----

The drop analysis takes each partition's current (118.7 mA a rail) in at the
midpoints of its 48 M6 supply pins of each rail, at the partition's centre
column (x = 82.269 and 336.123 um), with those points tied together. Read off
the solver's branch currents in ``ir/VDD.current.csv``: all the current then
runs along the last stretch of 0.288 um M6 pin (1.32 ohm/um) from the nearest
top M7 strap to that column. On the east partitions the nearest VDD strap lay
3.64 um away (1.76 um for VSS), on the west ones 1.81 um (VSS 3.59 um), and on
``u_part3`` those stretches carried 5.7 to 11.7 mV of its 17.2 mV. The second
part is sideways spread on M8: the VSS bump columns lie over the partition
centres, the VDD columns 23 to 27 um away.

Since the partition's current really enters all along its pins, this lumped
model overstates the stretch at the centre column; the figures below are the
sign-off's own and rest on that model.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Grid above M6
     - VDD
     - VSS
   * - ``signoff_06``: M7 pairs every 10.8 um, M8 1.6 um at 0.96 um spacing, five M9 straps of 1.6 um a bump column
     - 2.46% (``u_part3``)
     - 1.82%
   * - an M7 pair on each partition column's pin centre line
     - 1.63%
     - 1.23%
   * - and M8 2.0 um wide at 1.0 um spacing
     - 1.48%
     - 1.21%
   * - and seven M9 straps of 2.0 um at 3.0 um pitch a column, five under each pad (taken)
     - 1.33% (``u_part1``, 9.3 mV)
     - 1.07% (top history memory, 7.5 mV)

The taken grid is what ``pdn.tcl`` and ``geometry.tcl`` now build: pdngen on
``signoff_06``'s ``2_3_floorplan_tapcell.odb`` gives exactly the shapes that
were judged. Its power sources, 15 points a bump (810 VDD, 600 VSS), are
printed by ``bump_sources.tcl`` into ``signoff/washita_dbf.toml``, and
``check_sources.tcl`` finds every point on an M9 wire. The M9 straps of a
column are one ``add_pdn_stripe`` call with their spacing given, because pdngen
dropped every second strap when each came in a call of its own 1 to 2 um from
the next. None of the 531 M7 signal segments of the routed top lies under the
new straps.

The kit's deck, run on the grid's M7 to M9 layers and their vias alone, marks
107 ``M8.S.8`` spacings on the old grid, whose M8 straps stood 0.96 um apart
beside edges over 1 um long, and none on the new one. It marks every V7 cut
``V7.M8.AUX.2`` on both grids; that marker has not been analysed.

Not run: the full drc and lvs of a top with this grid, and a routed top built
with it from the floorplan. The partitions' own drop (their 0.5% share) is not
affected and was not run again.

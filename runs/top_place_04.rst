Top placement 04: first legal placement of the top
===================================================

Run: ``make -f flow/washita_dbf/washita_dbf.mk top-place top-reports top-ir
top-picture`` on the top RTL of commit 7466a8f, with the partition as a black box
(abstract 132.168 x 110.136 um, Liberty views of the partition build), the
element flops fixed at the west edge (``edge_registers.tcl``) and
``GPL_ROUTABILITY_DRIVEN = 0``. Global placement converged in 399 iterations.

.. image:: top_place_04.png

Partitions are grey, the band library (``lib0`` north, ``lib1`` south) and the
two history macros sit in the centre column. Cells are coloured by top-level
module: the synthesis bank fills the middle row, the column's south-east strip
and the channels beside the middle, and the band library's port registers sit
between the two library macros.

Size
----

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - flip-flops (5,225 scan, 55 TAP)
     - 5,280
     - 1,925
   * - gates
     - 20,808
     - 2,381
   * - inverters
     - 4,489
     - 214
   * - buffers (synthesis and repair)
     - 3,011
     - 270
   * - clock gates and ties
     - 302
     - 23
   * - total, taps aside
     - 33,890
     - 4,813

The plan counted 19,000 cells at the top. Synthesis gave 33,771 cells and 28.4%
SLVT (limit 28%).

Timing at SS
------------

Func mode, ideal clocks, placement parasitics, 5% derates, 28 ps uncertainty:
WNS -10.3 ps, TNS -25.6 ps, 7 failing endpoints, all in the IFFT twiddle
multiplier (``u_beam_synth/u_ifft/u_twiddle/product_ir[28..30]``,
``product_rr[26..30]``). The worst path starts at
``u_stage2/out_im[7]``, goes through a buffer of fanout 38 and 22 gates of the
multiplier array, and arrives at 895.5 ps against 885.1 ps required. Worst slack
by module:

.. list-table::
   :header-rows: 1

   * - Module
     - Worst slack (ps)
   * - ``u_beam_synth/u_ifft``
     - -10.3
   * - ``u_beam_synth/u_filter``
     - 15.3
   * - ``u_beam_synth/u_reorder``
     - 214.7
   * - ``u_band_library``
     - 273.3
   * - partitions (inputs, by their Liberty)
     - 279.8
   * - ``u_beam_synth/u_adder_tree``
     - 299.9

Hold at SS with ideal clocks: +11.9 ps.

Floorplan checks
----------------

``check_regions.tcl``: every placement area is under a density of 0.70; the
densest are the centre column's south-east strip (0.57) and middle row (0.55).
Global routing to M7 has no overflow (15.8% of the resources used, 355 mm of
wire).

Each ``sum_data`` bit is one wire from the partition pin to the adder tree's input
flop, 63 to 83 um long, with no other load. Each ``wt_data`` bit is 40 to 62 um
from the broadcast register, but that register also feeds the bridge's read-back
mux and the library BIST engines, and placement repair put a buffer ahead of the
partition pin on the nets to ``u_part0`` and ``u_part1``.

``check_regions.tcl`` was also run on the first (illegal) placement with
``REGION_DENSITY_LIMIT=0.3``, where it failed as it should: six areas over the
limit and exit status 1.

Constraints and taps
--------------------

``signoff run signoff/washita_dbf.toml --early`` on this database: PASS for lock,
placement (taps of all 33,890 cells), sdc (40 items), constrained (33) and
exceptions (12 exceptions, all matching paths), 47,228 timed endpoints.

Crossings
---------

``signoff run signoff/washita_dbf.toml --only crossings -D stage=3_place`` on this
database: PASS, 15 of 15 items, no unlisted crossing in func, capture or bist
(shift mode is not searched). The bridge's request and acknowledge, the BIST
enable, start and status go through synchronizers, the bridge's address, data
and response and the BIST select are qualified, the core reset enters its
synchronizer only, and trst_n is listed with its reason and not verified.

IR drop
-------

``top-ir`` with a vectorless activity of 0.1: 28.8 mW in the top's cells, 31.7 mW a
partition (the top's power per cell times 29,000, plus its macros), 165.5 mW in
all (1.93 W/mm2). Worst drop 1.25% on VDD and 1.44% on VSS, both at a partition's
single solver node; 0.61% and 0.70% at the top's own cells. These are estimates
on an assumed power, not the workload's.

Not run: clock tree, routing, hold at FF, the test modes.

Integration notes
=================

Washita-DBF is delivered as one hard macro (``washita_dbf``) with four copies of the
``dbf_partition`` hard macro inside it. This page is for the engineer who places it on the
front-end die beside the converter interface and the fronthaul framer.

Placement and pins
------------------

The element inputs are on the west edge, the beam output on the east edge, AHB-Lite on
the north edge, and ``core_clk``, ``core_rst_n``, the TAP, the BIST status and the scan
pins on the south edge. Signals are routed up to M7 inside the block. M8 and M9 carry
power only, and the block expects its supplies from a bump array of 50 um pitch for each
rail (VDD and VSS offset by 25 um).

Hand-off views
--------------

``make top-handoff`` writes the views of the top into ``build/washita_dbf/views``, and
``make partition-handoff`` writes the same set for ``dbf_partition`` into
``build/dbf_partition/views``, which the top's flow and sign-off read. Both start from the
final database of their level's ECO round (``6_final.odb``). In the table ``NAME`` is
``washita_dbf`` or ``dbf_partition`` and ``LEVEL`` the folder of its constraints.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Rests on
     - Run
   * - ``NAME.lef``
     - all
     - ``write_abstract_lef`` of the final database, with every layer the level uses as an
       obstruction outside the pins
     - ``signoff_09``
   * - ``NAME.gds``, ``NAME.v``
     - all
     - the final GDS (the top's with the partition's merged in) and netlist
     - ``signoff_09``
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
     - ``write_timing_model`` in a session of its own for each corner, with that corner's
       kit Liberty (memories by their typical view), its SPEF, and the functional mode
       without driving cells (``constraints/LEVEL/views.sdc``). The top's view times the
       partition by the partition's view of the same corner
     - ``signoff_09``
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - SS, TT, FF
     - ``extract_parasitics`` of the final database with the platform's
       ``rcx_patterns.rules``, one session a corner
     - ``signoff_09``
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``, ``NAME_capture.sdc``, ``NAME_bist.sdc``
     - func, shift, capture, bist
     - ``constraints/LEVEL/MODE.sdc`` as sign-off reads it, read by OpenROAD on the final
       database with the SPEF of all three corners and written back by ``write_sdc``
     - ``signoff_09``

The test program files in ``doc/generated`` were traced from ``signoff_09``'s final
databases too, so they go with the views in the table.

Every file names the database, the corner or mode and the commit that made it in its first
lines (a Liberty file in its ``comment`` attribute). The ASAP7 extraction rules hold a single
RC model, so the three SPEF files carry the same parasitics, equal to the final report's
``6_final.spef``. The SDC files stand alone. They source no script and read no environment
variable, port delays count from the clock pin of the register nearest the mean clock
arrival at all three corners (``-reference_pin``), and ``set_units -time ps -capacitance
fF`` checks the reader's units. ``write_sdc`` keeps no comments, so the written reason for
each timing exception is found in ``constraints/LEVEL``. Both targets read every SDC back in ``sta`` against the
hand-off netlist and the slow Liberty files, and every SPEF together with the functional
SDC, and stop on any message of that reading. A copy of the functional SDC with one port
renamed must fail the same reading.

The views handed over are those of ``signoff_09``, a ``make signoff`` of the current RTL
(``runs/signoff_09.rst``), whose partition reads ``SIGNOFF PASS`` and whose top reads
``SIGNOFF OPEN`` on ``drc`` alone, a 'tool:' row. The partition's registers behind its
clock pin arrive at 148.4 to 211.3 ps (mean 191.35 ps) at SS, 121.9 to 171.4 ps (mean
155.63 ps) at TT and 109.0 to 154.5 ps (mean 138.16 ps) at FF, and the top's tree is
balanced to those means (``dbf_partition_CORNER.clock`` beside each Liberty view).

Every timing figure that passes through a memory rests on the memories' typical-only
Liberty views, used at SS and FF with a 10% derate: the memories' access and setup
times, the hold of their inputs, the partition's Liberty arcs that start or end at a
memory, and the top's paths into its own four memories. Those figures are estimates
until the memories have views at each corner.

Clocks
------

``core_clk`` must be balanced with the converter interface and the framer. The block's
insertion delay from its ``core_clk`` pin is at most 595 ps, with 100 ps of skew across
all its registers. ``hclk`` and ``tck`` are asynchronous to ``core_clk`` and to each
other. In test mode the AHB half runs on ``core_clk``, so ``hclk`` may stop.

Resets
------

Each reset can be asserted alone at any time. ``core_rst_n`` may be asynchronous and is
synchronized inside; it must be low for at least two ``core_clk`` cycles, because a
shorter pulse can fall inside the first synchronizer stage's setup window at both edges. ``hresetn`` must
be released synchronously to ``hclk``, as AHB requires. ``tms`` must be high while
``trst_n`` rises. After ``core_rst_n`` the host must run a band switch before beams are
sent, because the weights in use are then unknown.

I/O timing
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget at the block's pins
   * - Element inputs (west)
     - 375 ps input delay
   * - Beam output (east)
     - 425 ps output delay
   * - AHB-Lite
     - 2.0 ns input and output delay
   * - TAP, scan and BIST pins (south)
     - 40% of their clock's period

Budgets count from the mean clock arrival at the block's port registers.

Bring-up sequence
-----------------

1. Release ``core_rst_n``, ``hresetn`` and ``trst_n`` (in any order).
2. Write both band libraries through AHB (4,096 word writes) and ``STEER``.
3. Write ``BAND_SWITCH`` with the band to use. ``STATUS`` bit 1 rises once every
   partition has swapped.
4. Start the element stream. Beams follow ``T_OUT`` cycles after each frame.

A BIST run overwrites the weights and the library words of the macros that it selects,
and both filters' histories are cleared when enable falls in any case, so steps 2 and 3
must be repeated after it.

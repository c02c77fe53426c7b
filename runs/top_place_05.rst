Top placement 05: deeper pipeline, synthesis without SLVT
==========================================================

Run: ``make top-synth top-floorplan top-place top-place-repair top-reports
top-picture`` with ``ORFS_THREADS=4``, on the RTL of commit 858c733 (TAPS 3, two-stage
multipliers in the IFFT twiddle and the synthesis filter). The partition is a
black box, taken from the views of the partition run dbf_partition_placement_taps3
(LEF from its floorplan, Liberty from its placement with an ideal clock).

.. image:: top_place_05.png

Vt mix
------

Synthesis with the three Vt flavours, as before, put SLVT on 28.6% of the cells,
over the specification's 28%. ABC picks the fastest cell wherever the delay
target is near, whatever its Vt, so the share follows the RTL rather than any
setting. Synthesis now maps without SLVT (``TOP_SYNTH_DONT_USE``), and only the
timing repair after placement may swap cells to SLVT, where a path needs it.

.. list-table::
   :header-rows: 1

   * - Synthesis (SS, ideal clocks, no wires)
     - Cells
     - LVT
     - RVT
     - SLVT
     - Worst setup slack (ps)
   * - three flavours
     - 37,125
     - 22.0%
     - 49.4%
     - 28.6%
     - +157.7
   * - SLVT barred (this run)
     - 37,130
     - 42.7%
     - 57.3%
     - 0
     - +96.6

The 61 ps given up at synthesis were not needed after placement. The repair
after detailed placement swapped three cells to SLVT::

    final |  0 |  3 |  0 |  0 |  0 | +0.0% |  2.321 | -5388.2 |  0.0 |  0 | u_beam_synth/u_filter/product_low\[0\]\[49\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 158 hold buffers.

The hold buffers went on the element inputs and the synthesis history inputs,
timed with an ideal clock. The scan swap now leaves the TAP's 227 flops plain
(``SCAN_SWAP_KEEP``), the status synchronizers into tck included, and swapped
5,211 flops to SDFH.

Timing at SS
------------

Functional mode, ideal clocks, placement parasitics, 5% derates and 28 ps of
uncertainty (``reports.tcl``):

.. list-table::
   :header-rows: 1

   * - Database
     - WNS (ps)
     - TNS (ps)
     - Hold at SS (ps)
   * - detailed placement (3_5)
     - -5.8
     - -25.1
     - +11.9
   * - after repair (3_6)
     - +1.3
     - 0
     - +12.5

No path fails. The tightest paths are whole multiplier and adder stages in the
RTL:

.. list-table::
   :header-rows: 1

   * - Path (start to end register)
     - Slack (ps)
     - Logic
   * - ``u_beam_synth/u_filter/coeff[0][17]`` to ``product_low[0][49]``
     - +1.3
     - 22 gates, coefficient times sample (low product)
   * - ``u_beam_synth/u_filter/group[0][*]`` to ``result_i[*]``
     - about 0 (the path that the clock tree made fail)
     - 24 gates, the branch sum into the result register
   * - ``u_beam_synth/u_ifft/u_twiddle/u_multiply_ir`` into ``low_product[21]``
     - +17.0
     - first multiplier stage of the twiddle
   * - ``u_band_library`` into ``port_address[1]``
     - +234.8
     -

Size and placement
------------------

37,335 standard cells with taps left out (7,491 taps): 5,438 flops, 3,264 buffers,
4,854 inverters, 23,445 other gates, 47 clock gates. The limit is 38,000, so the
clock tree and hold buffers have only about 660 cells left.

``check_regions.tcl``: every area is at or under 0.70. The densest are the column's
south-east strip (0.591) and its middle row (0.565); the channels hold 0.235 (west)
and 0.402 (east). Global routing to M7 overflows nowhere: 17.0% of the resources,
368 mm of wire. Each ``sum_data`` bit is one wire of at most 79.9 um to its flop.

``make top-early TOP_EARLY_INPUT=<repaired database>`` (``signoff run
signoff/washita_dbf.toml --early`` with these partition views): SIGNOFF PARTIAL,
the best verdict of an early run, with lock, placement (taps of all 37,335 cells),
sdc (40 items), constrained (33) and exceptions (12 exceptions) passing over
47,804 timed endpoints.

IR drop
-------

``make top-ir IR_ACTIVITY=0.1`` on the repaired placement, as in run top_place_04:
a vectorless activity of 0.1 gives 29.1 mW in the top's 37,335 cells and 29.6 mW a
partition (the top's power per cell times 29,000, plus its macros), 157.6 mW in
all. These are estimates on an assumed power, not the workload's.

.. list-table::
   :header-rows: 1

   * - Worst drop
     - Top cells
     - Partitions
     - Memories
   * - VDD
     - 0.64%
     - 1.47%
     - 0.99%
   * - VSS
     - 0.88%
     - 1.11%
     - 1.43%

The worst figures sit at a partition's or memory's single solver node, as before,
and all are under the top's 1.9%. The top's own cells read 0.64% and 0.88%
(0.61% and 0.70% in run top_place_04, with 5,000 fewer cells).

Not run: clock tree (run top_cts_01), hold at FF, the test modes.

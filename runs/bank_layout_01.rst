Both levels with the modified DFT banks, to global route
========================================================

The first layout of the RTL with two analysis windows, two FFTs per partition and the
transposed synthesis bank (commit ``0dcebe1``, whose RTL and flow are those of
``93a56e6``). It was run to judge the new outlines before a ``make signoff``, in two
folders of their own at six and five threads, so its figures are trial figures.

The partition ran ``make partition-synth`` to ``partition-grt`` on the new 155.928 x
130.2 um outline. Its detailed route was stopped in its first pass, when the
``make signoff`` of the same RTL (``signoff_05``) was started, since that run routes the
same partition. The top ran ``top-synth`` to ``top-grt`` on partition views written from
that partition's global-route database (``make partition-lef partition-views`` with
``PARTITION_CHECK_DB`` at ``5_1_grt.odb``), so its partition arcs rest on estimated
wires.

Partition
---------

``make partition-report`` on ``5_1_grt.odb`` (SS, propagated clock, global-route
parasitics)::

    cells 64376 (buffers 4750), flops 5851, clock gates 15, SLVT 14.9%
    cell area 8478.5 um2, macro area 2076.9 um2 (LEF outlines)
    setup WNS -5.0 ps, TNS -22.8 ps; hold WNS 40.4 ps
        -5.0     8  scan_out[]

Every register path meets, the worst by 26.8 ps (``u_fft_a.u_twiddle`` products, then
the weight multiply and the window A products). The eight ``scan_out`` ports miss by 1.5
to 5.0 ps on the half-cycle path from the chain-end lockup latches, as in the first
banks' layouts before their ECO round. Global routing has no overflow (M2 38%, M3 30%),
with 336,866 um of wire. Hold took 367 buffers in placement, 317 at the tree and 72 at
global route. Cells, macros and taps fill 53.9% of the core.

Top
---

The die follows from the partition abstract: 418.392 x 278.910 um (116,694 um2) with a
77.9 um centre column, against 360.072 x 240.030 um before. The beam synthesis now fits in
the column around the synthesis history macros (picture ``bank_layout_01.png``, after
placement repair).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Failing endpoints
     - Hold buffers
     - Overflow
   * - placement repair
     - +0.04 (from -166.0)
     - 0
     - 460
     -
   * - clock tree
     - 0.00 (from -54.6)
     - 0
     - 1,223
     -
   * - global route
     - -5.1 (from -110.7)
     - 2
     - 142
     - 0

The flow's repair at global route leaves ``u_beam_synth/u_filter/beam_data[31]`` and one
more output bit of the synthesis filter 5.1 ps short: the path through the saturation of
``(T[0] + 128) >>> 8`` into the output register. Global routing has no overflow (M2 24%,
M3 22%, M7 6%), with 481,779 um of wire. The top's own cells number 51,484 at global
route.

Not run: detailed routing of either level, the ECO rounds and any sign-off check beyond
the flow's own. The top's flat timing and clock skew against the partitions were not
measured.

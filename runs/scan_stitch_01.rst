Scan stitching on placed copies of both levels
==============================================

We stitched the chains with ``flow/common/scan_stitch.tcl`` on copies of two placed
databases, traced them with ``flow/common/scan_chains.py``, held them to the scan targets
with ``flow/common/scan_check.py`` and flushed the partition's chains with
``scripts/scan_shift.py``. The databases were the partition's ``3_place.odb`` of the TAPS 3
placement (2,539 scan flops, 15 clock gates) and the top's ``3_place.odb`` of its fourth
placement (5,225 SDFH cells, 172 of them in ``u_tap``, 48 clock gates and the test clock
mux). The partition was also stitched by its own flow: ORFS ran global placement,
resizing and detailed placement on the copied floorplan in a variant of its own, with
``POST_GLOBAL_PLACE_TCL`` set to the stitch. No routed database was stitched.

Chains
------

Every chain starts and ends at the south-edge scan pins. The flops are cut into eight
sectors of equal flop count around the pins, and each sector is walked out through one
half and back through the other (nearest neighbour, then 2-opt and segment moves), with a
penalty of 3 um on a change of clock branch.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops a chain
     - Lockup latches
     - Chain wiring
     - Signal wiring (Steiner)
     - Share
   * - partition, stitched on ``3_place.odb``
     - 8
     - 317 to 318
     - 95 (87 at branch changes, 8 at chain ends)
     - 4,959 um
     - 132,172 um
     - 3.75%
   * - partition, stitched on ``3_3_place_gp.odb`` and legalized
     - 8
     - 317 to 318
     - 83
     - 5,403 um
     - 137,653 um
     - 3.93%
   * - partition, stitched by ORFS after global placement, at ``3_5_place_dp.odb``
     - 8
     - 317 to 318
     - 83
     - 4,858 um
     - 132,094 um
     - 3.68%
   * - top, stitched on ``3_place.odb``, ``u_tap`` left out
     - 8
     - 631 to 632
     - 885
     - 12,460 um
     - 278,456 um
     - 4.47%

The scan check passed chain count, lengths, balance, lockups, synchronizers and scan enable
at both levels, and failed the wiring share at both::

    pass  lockups          95 latches, every branch change covered
    pass  synchronizers    no chain leaves a first stage except to its second stage
    FAIL  scan wiring      4959 um of chain links is 3.75% of 132172 um of signal wire (Steiner estimate, clocks out; under 3.0%)
    note  scan enable tree 3068 um (2.32%), counted as signal wire

At the top, all eight synchronizer first stages are followed by their own second stage,
and the reset synchronizer's first stage starts chain 6.

Wiring share
------------

The share is over the specification's 3% at both levels. Chain links are measured from QN
to SI, and in ASAP7's ``SDFHx1`` these pins are 0.8 um apart, so a link between flops
stacked in adjacent rows is 1.07 um. The partition's links average 1.6 um. The scan pins sit
at x = 35 um on the south edge, under the macros, so the sixteen port links alone take
645 um. Counted as the Steiner length that each SI pin adds to its QN net (the functional
net often passes nearby), the flop links are 3,633 um, still about 3.1% with the port links
and latches. A stronger local search (neighbour lists, no window) took a further 4% off in
a trial. A second global placement with the chains connected, started from the stitched
placement, made it worse (5,635 um, 3.99%). The branch penalty moves the figure only a
little:

.. list-table::
   :header-rows: 1

   * - Branch penalty
     - Partition latches
     - Partition links
     - Top latches
     - Top links
   * - 0 um
     - 224
     - 4,779 um
     -
     -
   * - 3 um
     - 68
     - 4,910 um
     - 885
     - 11,319 um
   * - 8 um (partition 6 um)
     - 54
     - 5,014 um
     - 627
     - 13,024 um
   * - 20 um
     -
     -
     - 395
     - 15,727 um

The partition rows are from the first version of the walk (one pass from scan input to
scan output), the links as the stitch counts them, without the latch hops. At the top the
32 entry gates of the output reorder buffer clock interleaved rows of flops, so every
grouping by branch costs wire.

Shift simulation
----------------

The stitched partition netlist, with cell models from the kit's Liberty files and the
project's macro models, took a random stream on all eight chains at once for 518 cycles
in Verilator, and the last 200 bits of each came out with the chain's length and
inversion::

    chain 3: 200 bits through 318 flops, inversion 0
    SCAN SHIFT PASS: 8 chains

The partition stitched by its own flow passed the same run at ``3_5_place_dp.odb``, after
resizing and detailed placement.

The stitched top, with the stitched partition netlist in each partition instance, passed
the same run on its own eight chains (631 and 632 flops, through the 885 latches and the
test clock mux)::

    chain 7: 200 bits through 632 flops, inversion 0
    SCAN SHIFT PASS: 8 chains

With the partitions' scan outputs joined to ``scan_out[8+8p+i]`` in the top's database (by
script, as the RTL change would do), ``scan_chains.py --block`` traced all 40 chains
through the partitions' own description, 15,209 flops and 1,265 latches in all, and the
run passed on all of them::

    chain 39: 515 bits through 317 flops, inversion 1
    SCAN SHIFT PASS: 40 chains

The 32 partition chains then add 12,118 um of top-level wire between the south-edge scan
pins and the partitions' scan pins, which face the middle channel in every orientation,
about as much as the top's own chains (12,460 um).

With chain 3 cut at its 150th flop (``tests/cases/scan/cut_chain.tcl``) the same run
failed, and the scan check failed on the open chain::

    chain 3: 96 of 200 bits wrong, first before edge 322 (length 318, inversion 0)
    SCAN SHIFT FAIL: 1 of 8 chains
    FAIL  chains           chain 3: _02078_ after position 149 reaches nothing, not exactly one chain element

With one lockup latch bypassed (``tests/cases/scan/missing_lockup.tcl``) the check failed::

    FAIL  lockups          1 faults, e.g. ['chain 0 u_sums.sum_valid$_SDFF_PP0_ (core_clk) to u_sums.sum_data[22]$_DFF_P_ (u_sums.out_clk)']

Chain description excerpt
-------------------------

From the partition's description (``chains.json``, written by ``scan_chains.py``)::

    {"index": 4, "scan_in": "scan_in[4]", "scan_out": "scan_out[4]", "length": 317, "inversion": 1}
    {"position": 1, "name": "u_fft.u_stage1.line_im[1][6]$_DFF_P_", "branch": "core_clk", "inversion": 1}
    {"position": 2, "name": "u_fft.u_stage1.line_im[1][22]$_DFF_P_", "branch": "core_clk", "inversion": 0}
    [{"after": 317, "name": "scan_lockup_4_0", "branch": "core_clk"}]

Not checked
-----------

Shift-mode timing through the latches, the partitions' chains at the top from RTL (the top
RTL leaves the partitions' scan outputs open), chains after clock tree synthesis and
routing, and the stitch inside the top's ORFS run.

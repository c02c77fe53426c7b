Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked
from the requirements and the plan alone. A second reading of the plan against the
requirements added cases S1 to S5. Each finding below is a case that failed on the plan
as it stood, with the fix now in :doc:`specification` and the test or run that covers it.
Bench runs are named by their plusargs (see :doc:`verification`).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A steering write followed at once by a band switch kept the bridge busy, so the
       core saw the command 15 to 24 cycles late and the switch took up to 348 cycles. A
       separate fast path for the command could overtake a library write and broadcast a
       stale word.
     - serious
     - The command is an ordinary register write behind the bridge, writes are not
       posted, and the 330 cycles count from the edge that ends the command's first
       data-phase cycle (4 + 5 + 255 + 64 = 328, with one cycle for a late synchronizer).
     - bench ``test=switch_after_write``
   * - R2
     - With TRST synchronized by plain flip-flops, TRST held low with TCK stopped left
       the TAP and BIST enable at power-up values.
     - serious
     - ``trst_n`` resets the TAP controller, instruction register and ``BIST_CTRL``
       asynchronously (amended by S5: no release synchronizer).
     - bench ``test=tap``; ``make fourstate``
   * - R3
     - A fixed 32-entry output map let the next frame overwrite beam 0 sample 14 at
       cycle 71 before it was sent at cycle 75.
     - serious
     - The output now leaves in time order from the synthesis bank's block buffer, whose
       own overwrite hazard is B4.
     - bench ``test=workload`` against the model over many frames
   * - R4
     - A toggle synchronizer for the command turned an ``hclk`` reset after an odd number
       of switches into a spurious command.
     - serious
     - No toggle. The command is accepted only while no switch runs or waits to swap,
       otherwise it gets ERROR.
     - bench ``test=resets`` (each reset alone after one and two switches),
       ``test=band_switch`` (second command)
   * - R5
     - A swap timed at the input gave element 3 of the last frame before a gap the new
       band and elements 0 to 2 the old one, and that frame waited for the next start of
       frame.
     - serious
     - Valid and frame start travel with the data, the swap is taken at the weight-read
       stage, the pipeline flushes, and the read-out runs on its own count.
     - bench ``test=gap``
   * - R6
     - A late acknowledge after an ``hclk`` reset completed the next access with OKAY,
       and a short core reset could be missed by the AHB half.
     - serious
     - The core half copies the request and shows a busy level, the AHB half waits for
       it after its own reset or an ERROR, and the core reset seen by the AHB half is
       stretched.
     - bench ``test=resets``
   * - R7
     - The centre column left about 3,700 um² of rows for 3,500 to 4,000 um² of the top's
       routed logic.
     - serious
     - Shared library port registers, and placement regions for the top's logic in the
       channels and margins.
     - top placement run, region densities in runs/
   * - R8
     - With the top's tree balanced to the partition clock pins, partition and top
       registers were 280 ps apart, and the broadcast missed hold at FF.
     - serious
     - The top's registers are balanced to the partitions' registers, 35 ps skew per
       level and 30 ps between levels.
     - flat timing in every mode at SS and FF, with insertion and skew (``make
       flat-timing``, run ``top_route_02``: skew 204.3 ps, a miss), and the clock
       report of the tree built on the routed partition's view (``make
       top-clock-report``, run ``top_route_03``: means 30.7 ps apart, on a view
       whose parasitics were placement estimates); on views written from the
       routed SPEF, run ``top_route_04``: flat skew 120.1 ps at SS (a miss) and
       88.7 ps at FF, top registers 41.6 ps after the partitions' at SS
   * - R9
     - A second command between the first switch's last write and its swap wrote the
       same shadow bank, and the swap mixed two bands.
     - serious
     - As R4, a command is refused until every partition has swapped.
     - bench ``test=band_switch``
   * - R10
     - After a core reset bank 0 became active whatever it held.
     - minor
     - Each partition marks its bank unknown after reset or BIST and sends no frame
       weighted from it.
     - bench ``test=resets``
   * - R11
     - One broadcast register served two libraries against the register-at-macro rule.
     - minor
     - The band mux sits ahead of the broadcast register, the one stated exception.
     - top synthesis and timing runs
   * - R12
     - The test clock mux made a clock branch with no lockup latches and no arrival
       target.
     - minor
     - Lockup latches where chains enter or leave that branch, and a test-mode arrival
       target.
     - scan shift simulation of the final netlists, all 40 chains (``make scan-top``,
       run ``top_route_02``), and shift-mode hold in the top's sign-off, missed by
       -10.2 ps at FF on the request synchronizer (``top_route_04``); a second ECO
       round in the test modes (``make top-eco-test``) met those endpoints in run
       ``top_eco_05``, in a try that a slew step spoilt elsewhere
   * - R13
     - Every macro input missed the macros' 50 ps hold at FF.
     - minor
     - Macro clock pins are tapped about 40 ps ahead of their input registers, and the
       remaining hold buffers are counted.
     - hold at FF in the partition's sign-off, met with 1,311 hold buffers from the
       flow and 17 from the ECO round (run ``dbf_partition_route_05``)
   * - R14
     - Partitions sized at 54% from synthesis ended at 58 to 64% when routed.
     - minor
     - The outline is sized from the placed area plus growth.
     - floorplan check on the placed partition
   * - R15
     - The top's IR share held for only one bump model.
     - minor
     - Each rail has its own 50 um bump array, each bump is modelled over its pad.
     - IR estimate of the placed top in runs/
   * - S1
     - After a core reset, frames weighted from unknown weights, and outputs mixing
       uncleared filter history, were sent as valid.
     - serious
     - Both filters' histories are cleared after a reset or BIST run, and frames
       weighted from an unknown bank are never sent, so every sent sample is made from
       known weights and known history.
     - bench ``test=resets`` and ``test=bist`` against the model
   * - S2
     - A frame dropped after element 1 left the element histories a frame apart, and an
       early restart broke the 64-cycle spacing.
     - serious
     - A dropped frame is completed with zero samples to its 64th cycle and not sent, and
       ``elem_sof`` is ignored until its slot ends.
     - bench ``test=dropped``
   * - S3
     - The first AHB transfer after ``hresetn`` rose was missed while the synchronized
       reset was still low, and completed with OKAY.
     - serious
     - ``hresetn`` is used directly as the synchronous reset of the AHB half, and every
       selected transfer is captured when ``hready`` is high.
     - bench ``test=ahb`` with ``hready`` from another slave
   * - S4
     - After a two-cycle core reset the core half accepted the old request, so a write
       answered with ERROR was still carried out.
     - serious
     - After a core reset the core half accepts nothing until the AHB half has
       acknowledged the reset and the request is low.
     - bench ``test=resets``
   * - S5
     - A two-stage TRST release synchronizer made the TAP miss the first TMS bits after
       release.
     - serious
     - ``trst_n`` drives the TAP's asynchronous resets directly; ``tms`` is high at
       release, as IEEE 1149.1 recommends.
     - bench ``test=tap``

Review of the filter bank change
--------------------------------

The first banks failed a beam-equals-element test, B1 below. Both banks were then
replaced, and the change was reviewed in the same way as the plan, by a reviewer who had
no part in it and worked from the requirements, the plan and the changed specification
with its reference model. B2 to B4 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Unit weights on element 0 alone, white noise of 300 rms on it: the beam missed the
       delayed input by 8.5 dB at ``TAPS`` 3 and 10.4 dB at ``TAPS`` 5. With flat weights
       the critically sampled DFT bank and its transpose filter each branch by the
       autocorrelation of its polyphase component, a periodically time-varying filter
       that cancels no aliasing.
     - serious
     - Modified DFT banks: two analysis windows half a block apart, one real value per
       window and subband, one IFFT split into both windows, and a transposed
       synthesis, with a prototype nearly orthogonal at half a block. 38.3 to 39.5 dB.
     - bench ``test=reconstruct`` at ``TAPS`` 3, 4 and 5; ``make model-test``
   * - B2
     - The second FFT, the doubled analysis multipliers (four per tap) and the doubled
       synthesis multipliers do not fit the old outlines: a partition of about
       9,100 um² of cells and macros needs a die near 17,400 um² at 54%, against the
       15,000 um² goal, and the top follows at 93,000 to 101,000 um² against 88,000 um².
       A per-branch least-squares inverse of the old bank reaches only 6 to 10 dB in its
       worst branch, so no cheaper structure was found.
     - serious
     - The outlines are sized again from the new netlists, 155.928 x 130.2 um for the
       partition and 418.392 x 278.910 um for the top, and the outline goals follow them:
       20,700 um² and 118,800 um².
     - ``make partition-targets``, sign-off ``goals``
   * - B3
     - Rounding in and after the IFFT leaves about 2.5 LSB rms at the output at any input
       level, so white noise of 100 rms comes back only 29.6 dB clean and 30 rms 19.4 dB.
       The specification's first text said the scaling favoured small signals.
     - minor
     - The specification gives the figure against the input level. Widening the IFFT,
       separation and synthesis operands by two bits would give 43 to 48 dB at 300 rms in
       the model; it is not taken, because it adds area to both levels.
     - ``make model-test``
   * - B4
     - The IFFT block of a frame must be held for pairs that reach across it, and with
       frames back to back a 32-entry buffer with a fixed slot per (beam, index) lets
       the next frame overwrite ``v[b][0]`` at cycle 64 before its last read at cycle 72.
     - minor
     - The 32-entry block buffer trades six beam-0 entries for six beam-1 entries already
       read in every other frame, and reads start 24 cycles after the block's first
       output (``T_OUT`` 154). Without the trade the top-level bench fails 10 of its 12
       runs.
     - bench ``test=workload`` against the model over many frames

Findings from layout
--------------------

These came from the routed top, after the review, and are tracked the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The scan ports are on the die's south edge and the partitions' scan pins face the
       middle channel, so each partition chain's link crosses a partition, about 120 um
       with no room for a repeater. The partition scan outputs broke the slew limit
       (0.32 to 0.41 ns at SS), and the links add to the top's scan wiring.
     - minor
     - Buffers beside the ports and the partition pins, and a spacing-only rule on the
       64 crossing nets (``pin_buffers.tcl``). The double width of ``top_place_06`` left
       ``Rect Only`` shapes that detailed routing could not clear; with spacing only
       (``top_place_07``) global routing is unchanged, but in ``signoff_04`` detailed
       routing stalled at 15 violations, ten of the last 30 on the spaced nets at
       ``u_part2``'s south-west corner. The script stays out of the default flow
       (``TOP_PIN_BUFFERS``). The port sides stay as the plan gives them.
     - sign-off ``electrical`` of the top (open)
   * - L2
     - ``test_mode`` is held by case analysis, so no repair buffered it, and it ran about
       200 um to the test clock mux (0.90 ns at SS).
     - minor
     - A buffer chain from the port to each load.
     - same
   * - L3
     - The tree builder balances the top's registers against the partitions' at FF. The
       top's path is buffers and clock gates, the partitions' is wire-heavy, so at SS the
       top's registers arrive 38 to 42 ps later and flat skew reaches 119.9 ps.
     - major
     - Open. Three attempts on the top's tree moved clock gates and leaves
       (``top_place_06``, twice) and trimmed its delay chains to one SS arrival
       (``top_place_07``): the group means line up, but the spread inside the groups and
       the partition's own register spread (83 ps at SS) keep flat skew near 110 ps. Most
       of the partition's spread came from its memory clock pins (25 fF each) hung on
       finished tree nets: with buffers of their own (``CTS_TAP_BUFFERS``,
       ``dbf_partition_cts_01``) it fell from 76.1 to 34.4 ps at global route, and the
       rebuilt partition passes sign-off with 41.5 ps of skew (``dbf_partition_cts_02``,
       option now on). A fourth attempt on the top moved its late gates and leaves up
       their own clock paths, and the loaded upper nets made other registers later
       (``top_cts_02``); delay buffers ahead of the early groups alone are an option.
       In ``signoff_03``, with the memory clock buffers, the partition's sign-off skew
       is 31.6 ps and the top's registers spread 86 ps, but the partitions' registers
       sit 28 ps ahead of the top's mean and flat skew is 124.6 ps at SS. Flat timing
       per instance showed why: the four partitions' means lay 36.6 ps apart, since
       their clock pins hung on unequal leaves, two of them on one 90 um leaf at
       195 ps of slew, which the partition's view does not see. The ECO round now
       can give each pin a buffer of its own, leave its load on the old net as
       dummy loads, and bring it to the top registers' mean at SS
       (``ECO_PARTITION_BALANCE``, off): on ``signoff_03``'s top, routed, flat skew
       is 94.7 ps at SS and 64.8 ps at FF, but the pins' old nets then drive their
       other sinks early and a west port register broke port skew by 6.5 ps; dummy
       loads beside the pins kept port skew but made two partitions 45 ps late
       (``top_eco_07``). Open.
     - ``make flat-timing``
   * - L4
     - Scan wiring read 3.29% in the partition and 5.04% at the top against 3%. The
       chains were ordered after global placement by QN-to-SI distance, while the
       check counts only the wire that an SI adds to its launching net. The check
       also counted the 32 partition ``scan_out`` nets to the top's retiming flops
       as functional wire, so the top's true figure was 6.92%.
     - major
     - The check counts a retiming flop's D as a scan load. The chains are ordered
       again ahead of the tree by the added wire, with single flops moved between
       runs of one clock branch (``SCAN_REORDER``): the routed partition reads 2.80%
       (``dbf_partition_scan_01``). At the top, the 64 crossing links from the south
       ports to the partitions' scan pins are 3.80% alone (at least 2.37% by
       Manhattan distance), so the plan's pin edges put 3% out of reach there.
     - ``make scan-partition scan-top``
   * - L5
     - Two leaves of the output reorder buffer's entries were routed 96 and 108 um for
       pin boxes of 27 and 36 um, round the crowded entry area, and broke the clock
       slew limit at TT (105.3 ps against 60 ps, ``signoff_03``). Leaf nets are routed
       on the signal layers, and the global route already took them round.
     - major
     - The top's ECO round splits every clock leaf routed over twice its pins' half
       perimeter and 40 um, with a copy of the leaf buffer among the far loads
       (``ECO_CLOCK_DETOUR``, on): 38.5 ps at TT on ``signoff_03``'s top
       (``top_eco_07``).
     - sign-off ``clocks``

Verification
============

Two self-checking testbenches compare the design with the reference model. The top-level
testbench (``tb/washita_dbf_tb.sv``) drives ``washita_dbf`` only through its ports and
compares every beam sample. The partition testbench (``tb/dbf_partition_tb.sv``) drives one
``dbf_partition`` through its own ports and compares every element sum. Both were written
from :doc:`specification` and :doc:`interface`, not from the RTL. Each run is one
``+test=NAME`` and prints ``BENCH PASS`` as its last line when nothing failed.

Top-level bench
---------------

The bench runs the three clocks at their own periods and phases: ``core_clk`` from
``+period_ns`` (0.94118 ns), ``hclk`` at 4 ns and ``tck`` at 20 ns. Core edges fall on odd
picoseconds and ``hclk`` edges on even ones, so the two never coincide and a count of core
cycles between two events is exact.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/washita_dbf_tb.sv``
     - clocks, resets, the element stream, band-switch bookkeeping and the tests
   * - ``tb/dbf_tb_ahb_master.sv``
     - AHB-Lite master with a second slave on the same bus; checks the two-cycle ERROR
       response and that IDLE and BUSY complete at once
   * - ``tb/dbf_tb_tap_driver.sv``
     - IEEE 1149.1 driver; TCK runs only while it clocks a sequence, so it can be stopped
       low or high. It records the ``tck`` edge that leaves Capture-DR and the falling edge
       in Update-DR, which loads ``BIST_CTRL``, and prints every instruction and data register scan for ``make bist-sequence``
   * - ``tb/dbf_tb_beam_checker.sv``
     - beam output against the model, frame by frame
   * - ``tb/models/dbf_tb_memory_fault.svh``
     - one stuck bit on the read data or the stored data of one memory model, which the
       bench picks by the instance name of the BIST description, and write-through reads
       in every two-port model; every model includes it
   * - ``tests/cases/gen_cases.py``
     - writes ``tests/cases/NAME/`` for each run from the reference model

Stimulus and expected data come from ``tests/cases/NAME/``: the library writes, the
``elem_data`` words of every frame, one control word per frame (gap, drop, actions) and the
model's beam samples for every frame that must be sent. The generator replays the same
sequence as the bench's test task through the model, so regenerate the cases after any
change to either: ``python3 tests/cases/gen_cases.py``.

Checks made in every run
~~~~~~~~~~~~~~~~~~~~~~~~

Every beam sample is compared with the model, all 32 bits. The first frame of a run sets
``T_OUT`` (or the bench's ``T_OUT`` constant does, once it is set), and every later frame
must start exactly ``T_OUT`` cycles after its ``elem_sof``, including the last frame before
a gap. Within a frame, samples come every other cycle, ``beam_id`` alternates from beam 0
and ``beam_sof`` marks only the first. A frame that is due and missing, a sample with no
frame due, and ``beam_sof`` without ``beam_valid`` all fail the run. While ``beam_valid`` is
low, ``beam_id`` must be low and ``beam_data`` must hold the last sample sent. A core reset or BIST
enable that cuts a frame gives the output 8 cycles to stop, after which nothing of the cut
frames may come out.

A frame uses the new band exactly when its weight reads start at least one cycle after
the last shadow write, which lands 260 to 263 cycles after edge E. The bench therefore
places every frame's weight read (``elem_sof`` plus ``T_WR``) at most 259 cycles after E
when the model gives it the old band, and at least 264 cycles after E when the model
gives it the new one, and checks this placement when the read happens. A timed command
lands on the last ``hclk`` edge at or before its target, up to 4 core cycles early. The
model comparison then shows that the swap came at the predicted frame.

The phase sweep of ``test=band_switch`` is the exception. There the bench places each
command on a known ``hclk`` edge, checks that edge E came at exactly that cycle, and holds
the switch to the exact boundary of the RTL simulation, where the request is caught at the
first core edge after E and the last shadow write lands 263 cycles after it. A frame that
reads 263 cycles after E must then keep the old band, and one that reads 264 cycles after
E must take the new one. Only 15 or 16 of the 64 cycles of a frame hold an ``hclk`` edge,
so the bench matches the 64 distances from E to the first new frame's weight read (264 to
327 cycles) to the 64 switches, using for each switch only the cycles of its window that
hold an edge. This works because the bench's core period (942 ps) is not a simple
fraction of the ``hclk`` period, so the cycles that hold an edge move from one switch to
the next. At a core period of 1,000 ps every fourth cycle holds an edge, and the run fails
because it reaches only 16 phases.

Cuts are timed from a frame's ``elem_sof`` at the top port. The partitions send a frame's
sums 98 to 113 cycles after it (the partition bench measures 97 cycles from the partition
pin, which is one register behind the port), and its beam samples 154 to 216 cycles after
it. A core reset driven 102 cycles after ``elem_sof`` reaches the core through the reset
synchronizer in the sum burst, one driven 179 cycles after it (``T_OUT`` + 25) in the output
burst. BIST enable is timed by the ``tck`` edge that loads ``BIST_CTRL``, 102 and 179 cycles after
``elem_sof``, and reaches the partitions about four cycles later. These offsets follow the
RTL's latencies and must be moved with them.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it checks
     - Covers
   * - ``test=workload``
     - 64 frames back to back against the model, with a band switch in the stream and
       full-scale noise in frames 14 to 25 around it; throughput over whole frames;
       band-switch latency; activity for power, and the switch's broadcast window, which
       must lie inside the stream
     - R3; throughput and band-switch goals
   * - ``test=band_switch``
     - two switches back to back with the input idle, the second checked by a frame
       reading 264 cycles after E; a switch whose frame before reads 255 to 259 cycles
       after E; three further commands refused with ERROR during a running switch, the
       last between its last shadow write and its swap, with the weights in use
       unchanged; ``STATUS`` while a switch runs. Then the phase sweep: 387 frames of
       noise back to back with 64 switches six frames apart, bands alternating, edge E in
       a different cycle of the frame for each, every distance from 264 to 327 cycles seen
       once, and every frame compared with the model
     - R4, R9; band-switch latency at every phase
   * - ``test=switch_after_write``
     - ``BAND_SWITCH`` on the transfer right after a ``STEER`` write and right after a
       library write, each checked by a frame reading 264 cycles after E, which must use
       the new state and the written word; a library write and a library read issued
       behind a switch wait until it has read word 255, and the broadcast keeps the old
       word
     - R1
   * - ``test=steering``
     - ``STEER`` writes 40 cycles before a frame's weight read, in consecutive frames and
       through all four states, and one while the input is idle
     - steering at frame boundaries
   * - ``test=ahb``
     - reset values, register and library access, no aliasing between lanes and bands;
       ERROR without effect for non-word sizes, unmapped addresses and read-only writes;
       IDLE and BUSY; back-to-back transfers and a transfer after an ERROR; ``hready``
       from a second slave holding our address phase; a transfer in the first cycle
       after ``hresetn``
     - S3
   * - ``test=resets``
     - after one completed switch: ``hresetn`` and ``trst_n`` alone in mid-traffic, then a
       one-cycle core reset while a switch runs and a library write waits (ERROR, no
       write, no switch afterwards); frames with unknown weights send nothing until a
       switch, on cleared histories; after two switches: a three-cycle core reset with a
       ``STEER`` write in the first ``hclk`` cycle after it (ERROR means no effect); an
       ``hresetn`` while a library write waits behind a switch (the write completes, its
       response is dropped, and a ``STEER`` write in the first cycle after the reset is
       done); core resets 4, 10 and 16 cycles after a ``STEER`` write's edge E, and one
       while a transfer waits for the core half after ``hresetn`` (ERROR, no effect);
       ``trst_n`` during a BIST run; one-cycle core resets in the sum burst and in the
       output burst of a frame alone, and a two-cycle one in mid stream that meets one
       frame's sums and the frame before it at the output, each followed by a switch and
       frames against the model
     - R4, R6, R10, S1, S4
   * - ``test=tap``
     - data path with ``trst_n`` held low and TCK never started; TMS 0, 1, 1, 0, 0 right
       after the release reaches Shift-IR; IR capture, IDCODE, BYPASS on used and unused
       codes; scans through Pause-IR and Pause-DR, and an IR update with no shift;
       BIST enabled and the TAP left mid-sequence with TCK stopped low, and again
       stopped high in Shift-DR, then ``trst_n``: the library answers again and the data
       path works after a switch; ``BIST_CTRL`` loaded with enable, and again with
       enable 0, with TCK stopped low after the falling edge in Update-DR, each followed
       by a library read that must answer ERROR and then OKAY; TCK stopped low in
       Update-IR, after which the new instruction must be the one captured (no port
       shows the instruction before Capture-DR, so this part passes on a TAP that loads
       on the rising edge too)
     - R2, S5; the falling-edge update
   * - ``test=bist``
     - all 28 engines through the TAP with ``bist_done``, ``bist_fail`` and
       ``BIST_STATUS``; no new run after a core reset with enable and start left high,
       and every done bit cleared by that reset; three subsets read out per macro; one
       macro of each kind alone (weight bank 7, analysis history 14, element sums 23,
       library 24, synthesis history 27), ``bist_done`` no earlier than 10N cycles after
       the start and no later than 10N + 8 + 105 (five ``tck`` periods for the
       synchronizers), with all other macros read not done; ``BIST_STATUS`` captured 300,
       630, 1,500 and 2,550 cycles after the start of runs of all 28, where every engine
       must read not done before 10N and done after 10N + 113; library access and
       ``BAND_SWITCH`` refused while BIST is enabled; ``beam_valid`` low while frames
       stream during BIST; weights reloaded and switched in, then the model comparison;
       start with enable low runs nothing
     - S1; BIST goal
   * - ``test=bist_enable``
     - BIST enabled while frames stream: from the ``tck`` edge that loads ``BIST_CTRL``
       on (8 cycles allowed for the synchronizer) no frame comes out, not even one already
       waiting at the output; after enable falls, nothing is sent until a switch, and then
       on cleared histories; BIST enabled in the sum burst of a frame alone and in an
       output burst in mid stream, each followed by a switch and frames against the model;
       runs of a 256-, a 64- and a 32-word macro stopped at each March C- element boundary
       (``2 + N + 2Nk`` cycles after the start, ``k`` = 0 to 3), by ``trst_n`` at all 12 and
       by a ``BIST_CTRL`` scan with enable 0 at the 9 that a scan can reach, each read back
       as done 0 and fail 0 with ``bist_fail`` low
     - S1; no false fail after a stopped run
   * - ``test=gap``
     - nine switches whose last shadow write lands at different phases around the last
       frame before a gap (weight read 140 to 300 cycles after E); that frame comes out
       ``T_OUT`` after its ``elem_sof`` without waiting for the next frame; frames 1 to 15
       cycles after the previous slot ends, each gap once, so that the FFT stages meet
       block starts at every phase
     - R5
   * - ``test=dropped``
     - ``elem_valid`` falling at cycles 1, 5, 17, 33, 40, 50 and 63 of a frame, for one
       cycle or to the end, in consecutive frames and before a gap; ``elem_sof`` without
       ``elem_valid``, and ``elem_sof`` inside a frame; dropped frames are not sent and
       the model zero-fills them
     - S2
   * - ``test=bist_faults``
     - each of the 28 macros alone, in the order of the BIST description, with one bit of
       that macro's model stuck: on the read data, and in a second run of a two-port macro
       on the data written (46 runs). Each run takes the description's steps and wait,
       then needs ``bist_done`` and ``bist_fail`` high and ``BIST_STATUS`` showing that
       macro alone done and failing, read as selected and again with all 28 selected. A
       line per run gives the instance, select bit, ``BIST_CTRL`` value, cycles, wait and
       status read. Then all 28 engines run together with write-through reads in every
       two-port model (a read of the word being written in the same cycle returns the new
       word), and every engine must be done without a fail
     - per-macro BIST through the TAP, both ports; one operation a cycle

``test=reconstruct`` runs as three extra benches of the top's sign-off configuration, at
``TAPS`` 3, 4 and 5 (``DBF_TAPS``), because the design's bench holds the most runs that the
sign-off allows. It loads unit weights (``0x00007fff``) into band 0 words 0 to 15, lanes 0
and 1, switches to band 0, and sends 120 frames back to back with white noise of about 300
rms in I and Q on element 0 of partition 0 and zero on the others. It finds the best delay
and complex gain of beam 0 against that input by least squares and fails when the error is
less than 37 dB below the signal (``+reconstruct_min_db``, the specification's figure).

Partition bench
---------------

The partition bench drives ``dbf_partition`` alone, as the top does: ``bist_en``,
``bist_start`` and ``bist_sel`` are taken as already synchronized, and ``wt_*`` and
``sum_*`` are sampled and driven on the rising edge. It runs as an extra bench of the
partition's sign-off configuration, so it counts for the partition's coverage and
mutants but not at a release, where the top-level bench alone binds. Its vectors come
from the model's ``Partition`` class through ``tests/cases/gen_partition_cases.py``,
which writes ``tests/cases/partition/NAME/`` (the ``elem_data`` words of every frame, one
control word per frame, groups of 256 bank words and the sums of every frame that must be
sent). Regenerate with ``python3 tests/cases/gen_partition_cases.py``.

No partition latency is specified at the partition's ports. The bench measures the sum
latency from ``elem_sof`` on the first frame of each run (97 cycles) and holds every later
frame to it. Every sum burst is compared cycle by cycle: 16 cycles of ``sum_valid`` in
natural subband order, ``sum_sof`` on subband 0 only, and all 92 bits of ``sum_data``.
A burst that is due and missing, ``sum_valid`` with no frame due and ``sum_sof`` without
``sum_valid`` fail the run. After a reset nothing may come out from the edge that samples
``rst_n`` low, and after a BIST enable from the edge after the one that samples it.

The weight-read latency cannot be seen at the partition's ports either. A frame's 64
weight reads end before its sums leave 97 cycles after ``elem_sof``, so they start 1 to 33
cycles after it. Swaps and steering changes in a stream are therefore sampled 40 or 62
cycles after a frame's ``elem_sof``, inside its weight reads for any such latency, so the
frame keeps the old bank or state and the next frame, back to back, takes the new one.
``wt_swap`` comes in the cycle after the last of 256 shadow writes, and between writes
``wt_addr`` and ``wt_data`` carry noise with ``wt_valid`` low. ``wt_bank`` must be 0 after
a reset and after BIST enable falls, and change exactly once within 66 cycles of each
``wt_swap``, and at no other time except while BIST is enabled.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it checks
     - Covers
   * - ``test=stream``
     - frames back to back, then frames 1 to 15 cycles after the previous slot ends, each
       gap once and each followed by a frame back to back, with stray ``elem_valid``
       without ``elem_sof`` and ``elem_sof`` without ``elem_valid`` between frames; the
       last frame before a gap comes out at the same latency as the others
     - sum latency, FFT block starts, R5
   * - ``test=switch``
     - three steering changes and two shadow loads in a stream, each swap in the middle of
       a frame's weight reads; a steering change and a load with its swap while the
       weight-read stage holds no frame; a swap with no new writes, which brings back the
       bank loaded before
     - bank swap at a frame start and while idle, ``wt_bank``, ``wt_state``
   * - ``test=dropped``
     - ``elem_valid`` low at cycles 1, 5, 17, 33, 40, 50 and 63 of a frame, for one cycle
       or to the end; ``elem_sof`` without ``elem_valid``; ``elem_sof`` inside a frame
     - S2
   * - ``test=bist``
     - each of the six macros alone: every done bit cleared at the start, ``bist_done`` of
       the selected macro 10N to 10N + 8 cycles after the edge that samples the start,
       no other macro done, ``bist_fail`` low; frames at the input meanwhile send nothing;
       all six with ``bist_start`` held high run once; with enable low the status is kept
       and a start runs nothing; a one-cycle reset clears every done bit; banks reloaded,
       then frames on cleared histories
     - S1; BIST run length
   * - ``test=cut``
     - one-cycle resets in the sum burst of a frame alone and in mid stream with two
       frames in flight; a three-cycle reset in a burst with a shadow load from the first
       cycle after it; a one-cycle BIST enable in a burst and a 40-cycle one in mid
       stream; nothing of the cut frames comes out, and frames after a swap match the
       model. After a reset a swap with no new writes makes the bank loaded before the
       reset active again, since resets keep the bank contents
     - S1, S4
   * - ``test=bist_stop``
     - each macro size (256, 64 and 32 words) run alone and stopped by ``bist_en`` falling
       at each March C- element boundary (``2 + N + 2Nk`` cycles, ``k`` = 0 to 3) and one
       cycle either side: done 0 and fail 0 at every stop
     - no false fail after a stopped run

Figures
-------

Each run of the top-level bench prints its figures as ``FIGURE name value``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs
     - Meaning
   * - ``beam_samples_per_kcycle``
     - ``test=workload``
     - beam samples per 1000 core cycles from the first sample of frame 1 to the first
       sample of the last frame
   * - ``band_switch_cycles``
     - every run with a switch
     - the largest distance in core cycles from edge E to the weight read of the first
       frame that uses the new band, over the switches whose first new frame the bench
       measures (in ``test=band_switch`` every phase of the frame)
   * - ``bist_cycles``
     - ``test=bist``
     - core cycles from the ``tck`` edge that loads ``BIST_CTRL`` with start for all 28
       macros to ``bist_done``, including both synchronizers
   * - ``workload_start_ns``, ``workload_end_ns``
     - ``test=workload``
     - the window of the frame stream
   * - ``broadcast_start_ns``, ``broadcast_end_ns``
     - ``test=workload``
     - the band switch's broadcast inside the stream, from edge E to 263 cycles after it
       (the last shadow write), which the sign-off's power and IR analysis takes as full
       load with a band switch running

Results
-------

The figures below were made on the RTL with ``TAPS`` = 3 and the deeper multiplier
pipeline by these two commands, which ran every bench run on the RTL, then coverage and
mutants::

    signoff run signoff/dbf_partition.toml --only lock,design,bench,coverage,mutants --out build/vf/part -j 6
    signoff run signoff/washita_dbf.toml --only lock,design,bench,coverage,mutants --out build/vf/top -j 6

CI runs the same checks at both levels on every landing (``make bench-partition
bench-top``), so coverage below 90% of lines or branches fails CI. The mutant figures come
from a later run of ``--only mutants`` at each level, at ``-j 3``, on the RTL with two
analysis windows and two FFTs per partition and with the write-through run of
``test=bist_faults``. In ``--only lock,design,bench`` on that RTL the twelve top-level runs
took 14.2 s together, 4.1 s of it in ``test=bist_faults``.

Every run of both benches passes. ``T_OUT`` is 154 cycles and the partition's sum latency
97 cycles in every run, and ``T_OUT`` is 154 cycles at ``TAPS`` 4 and 5 too (the workload
run built with ``DBF_TAPS``, whose samples then differ from the ``TAPS`` 3 vectors). The
partition bench's six runs take under a second. On the earlier RTL ``test=bist_faults`` took
about 99 s on the top's final netlist. All twelve top-level runs and the three reconstruct
benches passed in CI's checks on a clean clone of ``93a56e6`` (bench, coverage and mutants
of both levels, 19 min for ``.ci/run``).
The figure of the phase sweep comes from ``signoff run signoff/washita_dbf.toml --only
lock,design,bench``, in which all twelve runs passed in 9.0 s of simulation, 0.67 s of it
in ``test=band_switch`` (0.39 s without the sweep).

.. list-table::
   :header-rows: 1

   * - Figure or check
     - Result
     - Made by
   * - ``beam_samples_per_kcycle``
     - 500
     - ``test=workload``
   * - ``band_switch_cycles``
     - 303 in ``test=workload``; 327 in ``test=band_switch`` with the phase swept, with E
       in cycle 20 of a frame (counted from the edge that samples ``elem_sof``), where
       the frame before reads 263 cycles after E and keeps the old band. The other 63
       phases give 264 to 326. The specification's 328 adds a first synchronizer stage
       that resolves late, which RTL simulation never shows
     - ``test=band_switch``
   * - ``bist_cycles``
     - 2,644
     - ``test=bist``
   * - BIST of one macro alone, to ``bist_done``
     - 2,644 and 2,622 (256 words), 711 (64 words), 393 (32 words)
     - ``test=bist``
   * - BIST of one macro alone, engine only
     - 10N + 5 for every macro
     - partition ``test=bist``
   * - top: line and branch coverage
     - 99.4 % (1,025 of 1,031) and 99.3 % (447 of 450)
     - ``washita_dbf.toml``, coverage
   * - partition: line and branch coverage
     - 99.5 % (435 of 437) and 99.4 % (171 of 172), both benches; the same with the
       top-level bench alone
     - ``dbf_partition.toml``, coverage
   * - top: mutants caught
     - 29 of 30, and 17 of 20 in control logic (the read in the write cycle is caught
       by ``test=bist_faults``)
     - ``washita_dbf.toml``, mutants
   * - partition: mutants caught
     - 29 of 30, and 18 of 20 in control logic; 28 of 30 and 17 of 20 by the top-level
       bench alone
     - ``dbf_partition.toml``, mutants

Coverage misses the same branch at both levels, the March C- fail path, which needs a
faulty macro. At the top, the saturation of the synthesis filter output is not reached
either: with 12-bit inputs no case drives a beam sample to full scale.

Surviving mutants
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Level, number
     - Change
     - Why no port shows it
   * - partition 11
     - clock of the analysis history I engine's clock gate inverted
     - The engine then runs on the falling edge, half a cycle early. Its done still
       rises 10N to 10N + 8 cycles after the start, as the specification allows, and the
       macro sees the same operations at its rising-edge port registers. Only static
       timing sees the half-cycle paths.
   * - partition 96, 99
     - the end of a block never taken in the twiddle stage of window A's FFT (96), or an
       idle twiddle stage made active again in the next cycle in window B's FFT (99), so
       the twiddle position runs on between blocks
     - Every block start sets the position again, so the 16 samples of a block get the
       same twiddles. Only samples after a block's 16th and before the next block start
       get others, and stages 4 and 5 pass those along their delay lines without
       combining them, ahead of the next block. A frame slot always lasts 64 cycles with a
       block start every 16 (a dropped frame goes on with zeros), and the sums take the
       FFT outputs only in those 64 cycles, so no input sequence gives a different output.
   * - top 28, 90, 107
     - the reset of one element of an FFT's frame-start delay line goes to another
       element (28, element 3 of partition 1's window A FFT), is never asserted (90,
       element 11 of partition 3's window A FFT) or is inverted (107, element 8 of
       partition 3's window B FFT, which then keeps its value through a reset and takes
       the shifted one otherwise)
     - Only a block start that is in flight when a core reset comes survives it, and it
       leaves the line within 22 cycles. The stages that it starts run one block on stale
       samples and are idle again, as a reset leaves them, within 40 cycles of the
       reset. No frame is accepted until the history sweep has ended 64 cycles after the
       reset, and every FFT stage and window A's subband count take their phase from the
       next real block start, so the outputs are unchanged. The FFTs' own valid and
       frame-start outputs are not used. The resets in the sum and output bursts of
       ``test=resets`` cut streams with block starts in flight, and these mutants still
       pass.
   * - top 109
     - bit 3 of the address of partition 2's analysis history Q engine cleared in every
       engine clock while enable is low
     - With enable low the engine makes no request, and the port registers take the
       data path's addresses. Once enable is high again, the engine's address reaches
       only the macro's address pins while both enables are low, until the next start
       sets it to 0 before the first operation.

Deviations found
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Case
     - Seen
     - Status
   * - core reset or BIST enable while samples leave the top
     - ``beam_data`` changed once in the cycle in which ``beam_valid`` fell, to a sample
       that was never sent; the specification (Beam output) says it holds the last sample
       sent. Seen in ``test=resets`` and ``test=bist_enable``.
     - Fixed: the output register's clock gate also needs the clear. The beam checker
       now fails any change, and failed both runs on the earlier RTL.

What the ports cannot show
--------------------------

Some behaviour is checked only through its effect. ``T_WR`` cannot be measured at the
ports, so the top-level bench holds it as the constant of 27 cycles that :doc:`interface`
lists: the west-edge register, the partition's input register and its
weight-read offset of 25 slot cycles. A value that is too large shows up as a mismatch at
the frames next to a swap (``test=band_switch`` and ``test=switch_after_write`` fail with 28).
Outside the phase sweep, one that is too small by up to 2 cycles is not seen, because the
last shadow write lands at the late end of its window of 260 to 263 cycles. The sweep
holds the read to the exact cycle, and with 26 its switch at the boundary fails the model
comparison. The partition bench
places its swaps so that the read latency does not matter, and therefore does not check a
swap at the exact cycle boundary. The core's acceptance of a command within 3 cycles of E
is seen only inside the 263-cycle bound. No macro can be made faulty from the ports, so
``test=bist_faults`` places its faults in the memory models, the one place where the bench
acts below the ports. It uses one bit per port and macro, so an engine that compares only
part of its word would be caught only where that part holds the stuck bit. The
specification gives an engine one operation a cycle, so it never reads a word in the cycle
that writes it. Our two-port models, like the kit's, return the old word on such a read,
which is also the word that March C- expects, so the bench turns every two-port model to
write-through for one run of all 28 engines. An engine that read in its write cycles
would then fail good macros. A fail output stuck high is not seen there, and
``test=bist`` catches it with its passing runs. History clearing is checked by the model
comparison after each reset and BIST run, not word by word. At the top, ``sum_valid`` and
``wt_bank`` are seen only through ``beam_valid`` and ``STATUS``; the partition bench checks
both directly. The scan ports are held inactive in both benches.

Four-state reset check
----------------------

``make fourstate`` runs the RTL of the whole die in Icarus, with every flip-flop and
memory starting unknown and the kit's cell models for the wrapped cells. All three resets
are asserted with ``tck`` stopped, then released one at a time and pulsed alone again.
After each step ``beam_valid``, ``beam_id``, ``beam_sof``, ``hreadyout``, ``hresp``,
``bist_done``, ``bist_fail`` and ``scan_out`` must be known. The same run with
``+no_tap_reset`` never asserts ``trst_n`` and must fail on ``bist_done`` and ``bist_fail``,
which it does. CI runs both.

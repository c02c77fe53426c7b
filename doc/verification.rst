Verification
============

The top-level testbench (``tb/washita_dbf_tb.sv``) drives ``washita_dbf`` only through
its ports and compares every beam sample with the reference model. It was written from
:doc:`specification` and :doc:`interface`, not from the RTL. Each run is one
``+test=NAME`` and prints ``BENCH PASS`` as its last line when nothing failed.

Bench structure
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
       low or high
   * - ``tb/dbf_tb_beam_checker.sv``
     - beam output against the model, frame by frame
   * - ``tests/cases/gen_cases.py``
     - writes ``tests/cases/NAME/`` for each run from the reference model

Stimulus and expected data come from ``tests/cases/NAME/``: the library writes, the
``elem_data`` words of every frame, one control word per frame (gap, drop, actions) and the
model's beam samples for every frame that must be sent. The generator replays the same
sequence as the bench's test task through the model, so regenerate the cases after any
change to either: ``python3 tests/cases/gen_cases.py``.

Checks made in every run
------------------------

Every beam sample is compared with the model, all 32 bits. The first frame of a run sets
``T_OUT`` (or the bench's ``T_OUT`` constant does, once it is set), and every later frame
must start exactly ``T_OUT`` cycles after its ``elem_sof``, including the last frame before
a gap. Within a frame, samples come every other cycle, ``beam_id`` alternates from beam 0
and ``beam_sof`` marks only the first. A frame that is due and missing, a sample with no
frame due, and ``beam_sof`` without ``beam_valid`` all fail the run.

A frame uses the new band exactly when its weight reads start at least one cycle after
the last shadow write, which lands 260 to 263 cycles after edge E. The bench therefore
places every frame's weight read (``elem_sof`` plus ``T_WR``) at most 259 cycles after E
when the model gives it the old band, and at least 264 cycles after E when the model
gives it the new one, and checks this placement when the read happens. A timed command
lands on the last ``hclk`` edge at or before its target, up to 4 core cycles early. The
model comparison then shows that the swap came at the predicted frame.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - What it checks
     - Covers
   * - ``test=workload``
     - 64 frames back to back against the model, with a band switch in the stream;
       throughput over whole frames; band-switch latency; activity for power
     - R3; throughput and band-switch goals
   * - ``test=band_switch``
     - two switches back to back with the input idle, the second checked by a frame
       reading 264 cycles after E; a switch at the worst frame phase (the frame before
       reads 255 to 259 cycles after E); three further commands refused with ERROR during
       a running switch, the last between its last shadow write and its swap, with the
       weights in use unchanged; ``STATUS`` while a switch runs
     - R4, R9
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
       ``trst_n`` during a BIST run
     - R4, R6, R10, S1, S4
   * - ``test=tap``
     - data path with ``trst_n`` held low and TCK never started; TMS 0, 1, 1, 0, 0 right
       after the release reaches Shift-IR; IR capture, IDCODE, BYPASS on used and unused
       codes; scans through Pause-IR and Pause-DR, and an IR update with no shift;
       BIST enabled and the TAP left mid-sequence with TCK stopped low, and again
       stopped high in Shift-DR, then ``trst_n``: the library answers again and the data
       path works after a switch
     - R2, S5
   * - ``test=bist``
     - all 28 engines through the TAP with ``bist_done``, ``bist_fail`` and
       ``BIST_STATUS``; no new run after a core reset with enable and start left high;
       three subsets read out per macro; library access and ``BAND_SWITCH`` refused while
       BIST is enabled;
       ``beam_valid`` low while frames stream during BIST; weights reloaded and switched
       in, then the model comparison; start with enable low runs nothing
     - S1; BIST goal
   * - ``test=bist_enable``
     - BIST enabled while frames stream: from the ``tck`` edge that loads ``BIST_CTRL``
       on (8 cycles allowed for the synchronizer) no frame comes out, not even one already
       waiting at the output;
       after enable falls, nothing is sent until a switch, and then on cleared histories
     - S1
   * - ``test=gap``
     - nine switches whose last shadow write lands at different phases around the last
       frame before a gap (weight read 140 to 300 cycles after E); that frame comes out
       ``T_OUT`` after its ``elem_sof`` without waiting for the next frame
     - R5
   * - ``test=dropped``
     - ``elem_valid`` falling at cycles 1, 5, 17, 33, 40, 50 and 63 of a frame, for one
       cycle or to the end, in consecutive frames and before a gap; ``elem_sof`` without
       ``elem_valid``, and ``elem_sof`` inside a frame; dropped frames are not sent and
       the model zero-fills them
     - S2

Figures
-------

Each run prints its figures as ``FIGURE name value``.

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
       frame that uses the new band, where the bench placed that frame at the boundary
   * - ``bist_cycles``
     - ``test=bist``
     - core cycles from the ``tck`` edge that loads ``BIST_CTRL`` with start for all 28
       macros to ``bist_done``, including both synchronizers
   * - ``workload_start_ns``, ``workload_end_ns``
     - ``test=workload``
     - the window of the frame stream, for the power analysis

Results
-------

On the RTL as of the bench's last change, ``signoff run`` with ``--only bench`` passes
every run. The measured latency ``T_OUT`` is 145 cycles in every run.

.. list-table::
   :header-rows: 1

   * - Figure or check
     - Result
     - Made by
   * - ``beam_samples_per_kcycle``
     - 500
     - ``test=workload``
   * - ``band_switch_cycles``
     - 301 in ``test=workload``, at most 323
     - ``test=band_switch``
   * - ``bist_cycles``
     - 2,644
     - ``test=bist``
   * - line and branch coverage
     - 99.2 % and 99.1 %
     - ``signoff run --only coverage``
   * - mutants caught
     - 29 of 30, and 17 of 20 in control logic
     - ``signoff run --only mutants``

Coverage misses four branches. The March C- fail path needs a faulty macro. The
saturation of the synthesis filter output is not reached: with 12-bit inputs the largest
beam sample in all cases is 2,833, because only a full-scale tone in phase on every
element saturates even one subband sum. Four mutants survive. One changes an FFT stage
only between blocks, two drop the reset of an FFT's frame-start line (in a partition and
in the IFFT), which the next block start overrides, and one changes a March C- read step,
which only a faulty macro would show. Two others were caught once ``test=bist`` checked
that a start left high does not rerun BIST after a core reset and ``test=bist_enable``
enabled BIST in mid-stream.

What the ports cannot show
--------------------------

Some behaviour is checked only through its effect. ``T_WR`` cannot be measured at the
ports, so the bench takes it from the latency list in :doc:`interface`, and a wrong value
shows up as a mismatch at the frames next to a swap. The core's acceptance of a command
within 3 cycles of E is seen only inside the 263-cycle bound. BIST failure detection
cannot be provoked, because no macro can be made faulty from the ports, so only passing
runs and the done and fail bits are checked. History clearing is checked by the model
comparison after each reset and BIST run, not word by word. ``sum_valid`` and ``wt_bank``
are seen only through ``beam_valid`` and ``STATUS``. The scan ports are held inactive.

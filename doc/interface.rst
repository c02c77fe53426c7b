Washita-DBF interface
=====================

This page lists what is seen at the ports and registers of both levels. Behaviour,
number formats and latencies are in :doc:`specification`.

Top ports
---------

All data ports are sampled or driven on the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - core reset, active low
   * - ``elem_data``
     - in
     - 96
     - ``core_clk``
     - west
     - element samples; partition ``p`` in bits ``24p+23:24p`` (I in the low 12 bits)
   * - ``elem_valid``
     - in
     - 1
     - ``core_clk``
     - west
     - sample valid
   * - ``elem_sof``
     - in
     - 1
     - ``core_clk``
     - west
     - first sample of a frame
   * - ``beam_data``
     - out
     - 32
     - ``core_clk``
     - east
     - beam sample, I in bits 15:0, Q in bits 31:16
   * - ``beam_valid``
     - out
     - 1
     - ``core_clk``
     - east
     - sample valid
   * - ``beam_id``
     - out
     - 1
     - ``core_clk``
     - east
     - beam of the sample
   * - ``beam_sof``
     - out
     - 1
     - ``core_clk``
     - east
     - first sample of a frame
   * - ``hclk``, ``hresetn``
     - in
     - 1
     -
     - north
     - AHB clock and reset
   * - ``hsel``, ``haddr[14:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - north
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     -
     - ``hclk``
     - north
     - AHB-Lite slave outputs
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1
     - ``tck``
     - south
     - TAP
   * - ``tdo``
     - out
     - 1
     - ``tck`` (falling edge)
     - south
     - TAP
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - ``tck``
     - south
     - all selected engines done; any selected engine failed
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static, ``core_clk``
     - south
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - ``core_clk``
     - south
     - scan chains

Partition ports
---------------

Edges are those of the unmirrored partition. ``wt_*`` and ``sum_*`` connect straight to
registers on both sides.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``, ``rst_n``
     - in
     - 1
     - east, south end
     - clock and synchronized reset
   * - ``elem_data``, ``elem_valid``, ``elem_sof``
     - in
     - 24, 1, 1
     - north, west end
     - four elements' samples, as at the top
   * - ``sum_data``, ``sum_valid``, ``sum_sof``
     - out
     - 92, 1, 1
     - east, south end
     - element sums, see :doc:`specification`
   * - ``wt_valid``, ``wt_addr``, ``wt_data``
     - in
     - 1, 8, 64
     - east, south end
     - shadow-bank write
   * - ``wt_swap``
     - in
     - 1
     - east, south end
     - one-cycle pulse after the last shadow write of a switch; arms the swap
   * - ``wt_state``
     - in
     - 2
     - east, south end
     - steering state, taken at a frame start in the weight-read stage
   * - ``wt_bank``
     - out
     - 1
     - east, south end
     - number of the active bank; changes at each swap
   * - ``bist_en``, ``bist_start``, ``bist_sel``
     - in
     - 1, 1, 6
     - south
     - BIST control, already synchronized to ``core_clk``; ``bist_en`` may be high for
       any number of cycles, and a run starts on a rising ``bist_start`` while it is high
   * - ``bist_done``, ``bist_fail``
     - out
     - 6, 6
     - south
     - BIST status of the six macros
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 8, 8
     - south
     - scan

Latencies
---------

Cycles count ``core_clk`` edges from the edge that samples the input to the edge that
drives the output or at which the memory acts, so a receiver samples ``beam_sof`` one edge
after the figure below (``T_OUT`` + 1 edges after the edge that sampled ``elem_sof``). Edge
``E`` is the ``hclk`` edge that ends a write's first data-phase cycle, and edge 1 is the
first ``core_clk`` edge after it. For a transfer that the AHB half holds after
``hresetn``, edge ``E`` is the ``hclk`` edge at which the hold ends. The figures hold at
every ``TAPS`` from 3 to 5. They are measured by the testbench (``T_OUT``) or counted from
the RTL's pipeline, and they are checked by the bench runs named in :doc:`verification`.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``elem_sof`` sampled at the top port
     - ``elem_sof`` at the partition pin
     - 1
   * - ``elem_sof`` sampled at the top port
     - first weight read of the frame (``T_WR``)
     - 27
   * - ``elem_sof`` sampled at the partition pin
     - ``sum_sof`` of the frame
     - 97
   * - ``elem_sof`` sampled at the top port
     - ``beam_sof`` of the burst that the frame releases, output frame ``m - TAPS``
       (``T_OUT``)
     - 154
   * - ``rst_n`` high at the partition pin, or ``bist_en`` low
     - first ``elem_sof`` accepted by the partition
     - 63 (65 after BIST)
   * - edge ``E``
     - core accepts ``BAND_SWITCH``
     - edge 3
   * - edge ``E``
     - first ``wt_valid`` at the partition pins, first shadow write
     - edges 6 and 8
   * - edge ``E``
     - last ``wt_valid``, ``wt_swap``, last shadow write
     - edges 261, 262 and 263
   * - edge ``E``
     - ``wt_bank`` change when no frame is in the weight-read stage
     - edge 264
   * - edge ``E`` of a ``STEER`` write
     - core takes the new state; first frame that uses it
     - edge 4; a frame whose weight reads start at edge 6 or later
   * - BIST start
     - engine done, for a macro of ``N`` words
     - ``10N`` + 4

The band-switch and steering edges assume that the request is caught at the first
``core_clk`` edge after ``E``, as it always is in simulation. A first synchronizer stage
that resolves late adds one cycle to each of them.

AHB-Lite slave
--------------

The slave takes 32-bit transfers (``hsize`` = 2) at word-aligned addresses. Every
transfer crosses a four-phase handshake to the core, so each one takes several ``hclk``
cycles with ``hreadyout`` low. IDLE and BUSY transfers complete at once with OKAY.

An ERROR response is two cycles long, as AHB-Lite requires. A transfer gets ERROR, and has
no effect, when it is not a word transfer, when its address is not mapped, when it writes
a read-only register, when the core is in reset or has not yet seen the AHB half
acknowledge the reset, when it accesses the library or writes ``BAND_SWITCH`` while BIST is enabled, or when
it writes ``BAND_SWITCH`` while a switch is running. Enabling BIST abandons a running
switch.

A transfer that completes within six ``hclk`` cycles after ``core_rst_n`` falls may
complete with OKAY, because the core had already acknowledged it. It was then carried out
before the reset.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x0000`` to ``0x1FFC``
     - band 0 library
     - RW
     - kept
     - word ``a`` at ``a*32``; lane ``l`` (bits ``32l+31:32l``) at ``a*32 + 4l``
   * - ``0x2000`` to ``0x3FFC``
     - band 1 library
     - RW
     - kept
     - as band 0
   * - ``0x4000``
     - ``ID``
     - RO
     - ``0x44424631``
     - identification
   * - ``0x4004``
     - ``STEER``
     - RW
     - 0
     - bits 1:0 steering state
   * - ``0x4008``
     - ``BAND_SWITCH``
     - RW
     - 0
     - write: bit 0 is the band to load, and the write starts a switch; read: bit 0 is
       the band of the last accepted switch
   * - ``0x400C``
     - ``STATUS``
     - RO
     - 0
     - bit 0 switch running (accepted, not yet swapped in every partition); bit 1 weights
       known in every partition; bits 7:4 ``wt_bank`` of partitions 3 to 0

Register bits that are not listed read 0 and are ignored on write. ``STATUS`` reads 0
while BIST is enabled. A ``STATUS`` read shows the state at edge 3 after its ``E``, and its
bits follow a partition's ``wt_bank`` one ``core_clk`` cycle after it changes.

A library write is a read-modify-write of the 256-bit word in the core. Library accesses
wait while a band switch reads the library.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Library write, then ``BAND_SWITCH`` of the same band
     - The bridge completes the library write before it takes the next transfer, so the
       broadcast carries the written word.
   * - ``BAND_SWITCH`` while a switch runs or waits to swap
     - ERROR, no effect; the running switch is unchanged.
   * - Library access while a switch reads the library
     - Waits (``hreadyout`` low) until the switch has read word 255, then completes.
   * - ``STEER`` write during a switch
     - Takes effect at the next frame start in the weight-read stage, with the bank that
       is active then; switch and steering change are independent.
   * - Any transfer during a core reset
     - ERROR, no effect.
   * - ``hresetn`` while a core access is in flight
     - The access completes in the core; its response is dropped; the first transfer
       after the reset waits for the core half to go idle, then completes normally.
   * - Library access while BIST is enabled
     - ERROR, no effect.
   * - BIST enabled while frames stream
     - BIST enable acts from the fourth ``core_clk`` edge after the ``tck`` edge that
       updates ``BIST_CTRL`` (fifth when the synchronizer resolves late). The macros belong
       to BIST from then on; the data path
       output is undefined and ``beam_valid`` and ``sum_valid`` stay low until frames
       weighted after the next band switch arrive.

TAP
---

The TAP is the block's own test access port, with the IEEE 1149.1 controller and a 4-bit
instruction register (capture value ``0001``). The die's boundary scan lies outside it, so
it has no boundary-scan register and no ``EXTEST`` or ``SAMPLE/PRELOAD``. Test-Logic-Reset
selects ``IDCODE``, and ``tdo`` is driven low outside the Shift states.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - ``0001``
     - 32 bits, ``0x1DBF0001``
   * - ``BIST_CTRL``
     - ``1000``
     - 30 bits: bit 0 enable, bit 1 start, bits 29:2 macro select
   * - ``BIST_STATUS``
     - ``1001``
     - 56 bits, read only: bits 27:0 done, bits 55:28 fail
   * - ``BYPASS``
     - ``1111`` and every other code
     - 1 bit

The instruction register and ``BIST_CTRL`` are loaded on the falling ``tck`` edge in
Update-IR and Update-DR, as IEEE 1149.1 requires, so a value takes effect even when
``tck`` stops low after that edge. Capture-DR of ``BIST_CTRL`` loads its current value.
Test-Logic-Reset selects ``IDCODE`` (on its falling edge too) but keeps ``BIST_CTRL``,
which only ``trst_n`` clears. A run starts when start rises while enable is high, and the
selected engines run once. Enable and start may rise in the same update, and the run then
starts. Status bits are cleared when a run starts and by a core reset. ``bist_done`` is
high when every selected engine is done (also when none is selected). It is held low for
three ``tck`` cycles from the rising edge that leaves Update-DR after each ``BIST_CTRL``
update, so that an earlier run's result is never shown as the new one's. ``trst_n`` holds
``bist_done`` and ``bist_fail`` low until the first rising ``tck`` edge after its release.

BIST macro numbers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Number
     - Macro
   * - ``6p``, ``6p+1``
     - partition ``p`` weight bank 0 and 1 (256x64)
   * - ``6p+2``, ``6p+3``
     - partition ``p`` analysis history, I and Q (64x64 two-port)
   * - ``6p+4``, ``6p+5``
     - partition ``p`` element sums, beam 0 and beam 1 (32x46 two-port)
   * - 24, 25
     - band library 0 and 1 (256x256)
   * - 26, 27
     - synthesis history, low and high words (64x64 two-port)

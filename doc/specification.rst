Washita-DBF specification
=========================

Washita-DBF is the digital beamformer of one 16-element subarray in an upper-mid-band
active antenna unit. It splits each element's complex baseband stream into 16 subbands,
weights every subband sample for two beams, sums the 16 elements per subband and beam, and
turns the two beam spectra back into time samples. The design runs on one core clock of
1.0625 GHz (941.18 ps) in ASAP7. Configuration is 32-bit AHB-Lite on ``hclk`` and test
access is an IEEE 1149.1 TAP on ``tck``.

The die holds four identical hardened partitions (``dbf_partition``, instances ``u_part0``
to ``u_part3``) and a top level (``washita_dbf``). Partition ``p`` serves elements ``4p``
to ``4p+3``. The ports and registers are listed in :doc:`interface`. This document
gives the behaviour, the number formats and the latencies that verification needs.

Both filter banks use the polyphase-plus-FFT structure of "A 6×5×4mm³ General Purpose
Audio Sensor Node with a 4.7μW Audio Processing IC" (section "Audio Processing IC"), where
polyphase subband filtering is computed with an FFT instead of a direct filter bank. That
paper's pseudo-QMF bank cancels the aliasing between neighbouring bands of a real signal.
A complex DFT bank that is critically sampled cannot do that, so both banks here are a
modified DFT bank: 16 subbands, critically sampled, with two analysis windows half a block
apart, of which each subband keeps one real value per window. The synthesis bank is the
transpose of the analysis bank, and with equal weights in every subband a beam gives its
elements' signal back (see Reconstruction below).

Stream and frames
-----------------

The stream is rate matched and has no backpressure. A frame is 64 consecutive input
cycles: 16 samples of element 0 of each partition, then 16 of element 1, 2 and 3. The top
sends 32 output samples per frame, beam 0 and beam 1 in turn, one every other cycle, so
throughput is 500 samples per 1000 cycles.

``TAPS``, the number of taps per polyphase branch, is a parameter of both levels (3 to
5). The prototype filter has ``L = 16*TAPS`` coefficients.

Frame acceptance
~~~~~~~~~~~~~~~~

A frame starts in a cycle in which ``elem_valid`` and ``elem_sof`` are both high and no
frame slot is open. It opens a slot of exactly 64 cycles. ``elem_sof`` is ignored inside a
slot. If ``elem_valid`` is low in any cycle of the slot, the frame is dropped: its
remaining samples are replaced by zero, it still runs through the analysis filter (so the
history lines of all four elements advance by one frame), and its sums are never sent.
A new frame can start in the first cycle after a slot ends. Outside a slot, cycles without
``elem_sof`` are ignored.

After a core reset or a BIST run the filter histories are cleared (see below). Frames whose
``elem_sof`` arrives earlier than ``T_READY`` cycles after the reset or BIST end are not
accepted.

Partition data path
-------------------

All arithmetic is two's complement. ``>>>`` is an arithmetic right shift, so it rounds
towards minus infinity. ``wrapN(v)`` keeps the low ``N`` bits of ``v`` as a signed
number, and ``satN(v)`` clamps ``v`` to ``[-2**(N-1), 2**(N-1)-1]``. Complex values are
pairs (I, Q) and every operation on them is done on the two parts separately unless a
complex product is shown.

Input samples
~~~~~~~~~~~~~

Sample ``n`` (0 to 15) of element ``e`` in frame ``m`` is ``x[e][m][n]``, with 12-bit I and
Q (``elem_data[11:0]`` is I, ``elem_data[23:12]`` is Q at the partition).

Prototype filter
~~~~~~~~~~~~~~~~

The coefficients are fixed 16-bit constants from a frequency-sampling design, computed as
follows with ``L = 16*TAPS`` and ``T = TAPS``::

    c[n] = P[0] + 2 * sum over k = 1 .. T-1 of (-1)**k * P[k] * cos(2*pi*k*n/L)
    h[n] = floor(32767 * c[n] / max(c) + 0.5)          n = 1 .. L-1
    h[0] = 0

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - ``P[0]``
     - ``P[1]``
     - ``P[2]``
     - ``P[3]``
     - ``P[4]``
   * - 3
     - 1
     - 0.916
     - ``sqrt(1 - P[1]**2)``
     -
     -
   * - 4
     - 1
     - 0.972
     - ``sqrt(0.5)``
     - ``sqrt(1 - P[1]**2)``
     -
   * - 5
     - 1
     - 0.994
     - 0.875
     - ``sqrt(1 - P[2]**2)``
     - ``sqrt(1 - P[1]**2)``

``P[k]**2 + P[T-k]**2 = 1`` makes the prototype nearly orthogonal at a shift of half a
block, which is what reconstruction needs. ``P[1]`` (and ``P[2]`` at five taps) were chosen
for the least reconstruction error. ``h`` is symmetric about ``L/2``, so ``h[0]`` is zero
and every modulation phase below is a multiple of a quarter turn. Beyond one subband width
from its centre the prototype is 33.9, 39.9 and 50.5 dB down at ``TAPS`` 3, 4 and 5.
The reference model computes the table, and the RTL holds it as a generated package. Both
banks use the same ``h``.

Analysis polyphase filter
~~~~~~~~~~~~~~~~~~~~~~~~~

Window A ends with the element block and window B half a block earlier. Branch ``j`` of
element ``e`` gets sample ``j`` of each frame and gives one output for each window::

    a_acc       = sum over t = 0 .. TAPS-1 of h[16*(TAPS-1-t) + j] * x[e][m-t][j]
    b_acc       = sum over t = 0 .. TAPS-1 of h[16*(TAPS-1-t) + j + 8] * x[e][m-t][j]      j < 8
    b_acc       = sum over t = 0 .. TAPS-1 of h[16*(TAPS-1-t) + j - 8] * x[e][m-1-t][j]    j >= 8
    uA[e][m][j] = wrap16(a_acc >>> 12)
    uB[e][m][j] = wrap16(b_acc >>> 12)

The oldest sample takes the first block of ``h``, so the branch filters together form one
time-invariant filter. Window B's second half (``j >= 8``) lies in the previous block, so
it uses the ``TAPS`` samples before the new one.

Samples before the first frame after a reset or BIST run are zero. The ``TAPS`` older
samples of each (element, branch) line are kept in the history macros, I parts in one and
Q parts in the other, 12 bits a sample.

16-point FFT
~~~~~~~~~~~~

The 16 branch outputs of each window, ``uA[0..15]`` and ``uB[0..15]``, go through two
identical FFTs side by side, giving ``XA[k]`` and ``XB[k]``. Each is a radix-2² decimation in
frequency FFT, written below with ``n = 8*n1 + 4*n2 + n3`` and ``k = k1 + 2*k2 + 4*k3``.
Every butterfly output is halved, and the twiddle multiply halves once more, so the result
is the DFT divided by 32. Sums inside a butterfly are formed at full width before the
shift, so no intermediate overflows::

    A(n2, n3; k1)  = (u[4*n2 + n3] + (-1)**k1 * u[4*n2 + n3 + 8]) >>> 1
    B(n3; k1, k2)  = (A(0, n3; k1) + (-j)**k1 * (-1)**k2 * A(1, n3; k1)) >>> 1
    C(n3; k1, k2)  = (B(n3; k1, k2) * W[n3 * (k1 + 2*k2)]) >>> 15
    with n3 = 2*m1 + m2 and k3 = l1 + 2*l2:
    D(m2; l1)      = (C(m2) + (-1)**l1 * C(m2 + 2)) >>> 1
    X[k]           = (D(0; l1) + (-j)**l1 * (-1)**l2 * D(1; l1)) >>> 1

``W[i]`` is the 16-bit twiddle ``round(16384 * exp(-2j*pi*i/16))`` per part, with halves
rounded away from zero, so ``W[0] = 16384`` (the product with ``W[0]`` is still taken,
which halves the value). The complex product is ``(Br*Wr - Bi*Wi, Br*Wi + Bi*Wr)``, each
part shifted by 15 and kept in 16 bits. Multiplying by ``-j`` maps ``(a, b)`` to
``(b, -a)``. All of ``A``, ``B``, ``C``, ``D`` and ``X`` are 16 bits.

Subbands leave the FFT in bit-reversed order: the ``t``-th output of a block (``t`` = 0 to
15) is subband ``k = bitrev4(t)``.

Weights
~~~~~~~

The active weight bank is read at address ``{state[1:0], e[1:0], k[3:0]}``. The 64-bit
word holds the beam 0 weight in bits 31:0 and beam 1 in bits 63:32, each with I in the
low 16 bits and Q in the high 16 bits (Q15 format). One weight serves both windows. Each
window keeps one real value of the weighted subband sample, turned by a quarter-turn
phase that depends on the subband and the window. For beam ``b``, with ``re`` and ``im``
the full-width parts of the complex product ``X * w[b]``::

    R(X, q)  = re, im, -re, -im          for q mod 4 = 0, 1, 2, 3   (that is, Re((-j)**q * X * w[b]))
    PA[b]    = wrap21(R(XA[k], k) >>> 11)
    PB[b]    = wrap21(R(XB[k], k+1) >>> 11)

``state`` is the steering state in use for the frame.

Element sums
~~~~~~~~~~~~

Per frame, subband and beam, window A's values are summed into the I part and window
B's into the Q part::

    S[b][k] = wrap23(PA[b] of element 0 + element 1 + element 2 + element 3),
              wrap23(PB[b] of element 0 + element 1 + element 2 + element 3)

The sums of a frame are sent as a burst of 16 cycles on ``sum_data`` in natural subband
order, with ``sum_valid`` high and ``sum_sof`` high on subband 0. ``sum_data`` holds, from
the most significant bit, beam 1 I, beam 1 Q, beam 0 I and beam 0 Q, 23 bits each. A
partition sends the sums of every accepted frame that was not dropped and was weighted
from a known bank (see below).

Top data path
-------------

The top adds the four partitions' sums::

    Z[b][k] = S[b][k] of u_part0 + u_part1 + u_part2 + u_part3        (25 bits, exact)

and scales them for the synthesis bank, with rounding::

    Y[b][k] = sat16((Z[b][k] + 4) >>> 3)

The I part of ``Y`` carries window A's real values and the Q part window B's, so one
complex IFFT serves both windows.

The four partitions run in lock step, so their bursts arrive in the same cycle.

16-point IFFT
~~~~~~~~~~~~~

The IFFT is the FFT above with ``W[i]`` replaced by its conjugate and ``-j`` by ``+j``.
It takes ``Y[b][0..15]`` in natural order and gives ``v[b][m][t']`` for time index
``t' = bitrev4(t)`` at its ``t``-th output. Beam 0's block goes first, beam 1's block
follows it.

The two windows' parts are separated by pairing each time index with its mirror. For
``j`` = 0 to 15, with ``p = v[b][m][(j+4) mod 16]`` and ``q = v[b][m][(12-j) mod 16]``::

    A[b][m][j] = ((p.I + q.I + 1) >>> 1, (p.Q - q.Q + 1) >>> 1)
    B[b][m][j] = ((p.I - q.I + 1) >>> 1, (p.Q + q.Q + 1) >>> 1)

So the whole IFFT block of a beam is held before its first sample is formed.

Synthesis polyphase filter
~~~~~~~~~~~~~~~~~~~~~~~~~~

The synthesis filter is the transpose of the analysis filter. Each sample of window A or B
adds into the ``TAPS`` output frames that its window covers, so it is computed in
transposed form, with a running partial sum for each pending output frame. For beam ``b``,
time index ``j`` and each part (I and Q alike), ``P[0..TAPS-1]`` are the partial sums of
output frames ``m-TAPS`` to ``m-1`` in units of 2**5. Received frame ``m`` does::

    T[i]     = P[i]                                   i = 0 .. TAPS-1,  T[TAPS] = 0
    T[t+1]  += (h[16*t + j] * A[b][m][j]) >>> 5       t = 0 .. TAPS-1
    T[t+1]  += (h[16*t + j + 8] * B[b][m][j]) >>> 5   t = 0 .. TAPS-1, j < 8
    T[t]    += (h[16*t + j - 8] * B[b][m][j]) >>> 5   t = 0 .. TAPS-1, j >= 8
    y[b][16*(m-TAPS)+j] = sat16((T[0] + 128) >>> 8)
    P[i]     = sat25(T[i+1])                          i = 0 .. TAPS-1

``m`` counts the frames that the top has received. A frame that a partition did not send
is not counted, and the partial sums start at zero after a reset or BIST run. The
``TAPS`` partial sums of one (beam, time index, part) are a record of up to 125 bits at
address ``{b, j, part}`` of both history macros, its low 64 bits in one and its high 64
bits in the other, so all 64 words are used and each record arrives in one read.

Reconstruction
~~~~~~~~~~~~~~

With the same weight in every subband and element 0 alone driven, beam ``b`` is element
0's input times that weight times about 0.68, delayed by ``16*TAPS`` samples (the output
frame ``m-TAPS`` above). The error, at the best complex gain, is at least 37 dB below the
signal for white noise of 300 rms in I and Q at every ``TAPS`` from 3 to 5. The reference
model gives 38.3, 39.4 and 39.5 dB at ``TAPS`` 3, 4 and 5 (``make model-test``), and the
top-level bench measures 38.5, 39.3 and 39.4 dB on the RTL with its own noise
(``test=reconstruct``). Tones between subband
centres come back 39 to 51 dB clean. The prototype's own error is about 45 dB at ``TAPS``
3 and 65 dB at 4 and 5 in floating point.

The rest of the error is rounding in and after the IFFT, whose output is the DFT over 32.
It is about 2.5 output LSB rms per part at any input level, so the figure follows the
input level (model, ``TAPS`` 3 to 5):

.. list-table::
   :header-rows: 1

   * - White noise, rms
     - 30
     - 100
     - 300
     - 1,000
   * - Error below the signal, dB
     - 19.3 to 19.4
     - 29.6 to 30.0
     - 38.3 to 39.5
     - 43.6 to 49.5

A full-scale tone on one element at unit weight reaches 14,400 at the IFFT input, so a
beam saturates there once its weighted element sum in a subband exceeds about 2.3 times
that. Weights for a
coherent sum of many elements should therefore be scaled by about one over their number.

Beam output
~~~~~~~~~~~

Each received frame ``m`` gives 32 output samples of output frame ``n = m - TAPS`` in this
order: ``y[0][16n]``, ``y[1][16n]``, ``y[0][16n+1]``, ``y[1][16n+1]`` and so on to
``y[1][16n+15]``. They leave on alternate
cycles, with ``beam_valid`` high, ``beam_id`` the beam, ``beam_data[15:0]`` I and
``beam_data[31:16]`` Q, and ``beam_sof`` high on the first sample of the frame. The last
sample leaves 62 cycles after the first. ``beam_valid`` is low in every other cycle.
While ``beam_valid`` is low, ``beam_id`` and ``beam_sof`` are low and ``beam_data`` holds
the last sample sent (unknown until the first one), also through a core reset and BIST.

Latencies
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - From
     - To
     - Cycles
   * - ``T_WR``
     - ``elem_sof`` sampled at the top port
     - first weight read of that frame
     - see :doc:`interface`
   * - ``T_OUT``
     - ``elem_sof`` sampled at the top port
     - ``beam_sof`` of that frame
     - see :doc:`interface`
   * - ``T_READY``
     - ``core_rst_n`` sampled high, or BIST enable seen low
     - first cycle in which ``elem_sof`` is accepted
     - at most 96

Weights and band switch
-----------------------

Each partition holds two weight banks, active and shadow. Only a band switch writes the
shadow bank. The band library (two 256x256 macros at the top, bands 0 and 1) keeps two
complete weight sets. Word ``a`` of a band holds the four partitions' 64-bit weights at
bank address ``a``, partition ``p`` in bits ``64p+63:64p``.

A band switch is a write of the ``BAND_SWITCH`` register. The write's data is on the bus
at the ``hclk`` edge that ends its first data-phase cycle (edge ``E``). The core accepts
it 3 core cycles after ``E``, or 4 when the first stage of its request synchronizer
resolves late, and the transfer completes only after that. The band is then read from the
library at addresses 0 to 255, one per cycle, and written into every partition's shadow
bank. The first shadow write happens 8 (or 9) core cycles after ``E`` and the last 263
(or 264) cycles after it.

Each partition swaps its banks once the last shadow write has landed, in the first cycle
in which a frame start reaches its weight-read stage or in which that stage holds no
frame. A frame therefore never mixes two banks. A frame uses the new bank exactly when its
start reaches the weight-read stage at least one cycle after the last shadow write. The
new weights are in use within 4 + 5 + 255 + 64 = 328 cycles of ``E``, inside the 330
that the specification allows.

While a switch is running or waiting to swap in any partition, a further ``BAND_SWITCH``
write is refused with an ERROR response and has no effect.

A steering-state change (register ``STEER``) takes effect in the same way, at a frame
start in the weight-read stage or while that stage holds no frame.

Known weights
~~~~~~~~~~~~~

A core reset or a BIST run leaves the active bank's contents unknown. Each partition
marks its active bank unknown on either, and known again at the next swap. Frames weighted
from an unknown bank are not sent, so ``beam_valid`` stays low after a core reset or BIST
until the first frame weighted after a band switch reaches the output. Library contents
survive a core reset.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 941.18 ps in ``func`` and ``bist``, 10 ns in ``shift`` and ``capture``
     - data path, configuration registers, core half of the bridge, BIST engines; the
       partitions have no other clock
   * - ``hclk``
     - 4 ns
     - AHB half of the bridge; in test mode it is clocked by ``core_clk`` through a clock
       mux
   * - ``tck``
     - 20 ns
     - TAP controller, instruction register, ``BIST_CTRL`` and ``BIST_STATUS``

The three clocks are asynchronous to each other, and ``hclk`` and ``tck`` may be slower
than these periods. Every reset can be asserted and released alone. ``core_rst_n`` must be
low for at least two ``core_clk`` cycles, and the other two resets for at least one cycle
of their clock.

``core_rst_n``
   Synchronized into the core domain by two plain flip-flops and used as a synchronous
   reset. It acts from the third ``core_clk`` edge after it falls, and its release
   likewise (one edge later when the first stage resolves late). The AHB half has seen
   the reset end within 14 ``hclk`` cycles after ``core_rst_n`` rises. It clears the data
   path, the configuration registers, the band-switch state and the BIST engines, marks
   the weights unknown and clears both filters' histories (the history macros are swept
   with zeros, which takes at most ``T_READY`` cycles). Weight banks and library keep
   their contents. While the core is in reset, and until the AHB half has seen the reset
   end, every AHB transfer to the block completes with an ERROR response and has no
   effect. A transfer that was in flight when the reset came also ends with ERROR and
   has no effect.

``hresetn``
   Released synchronously to ``hclk``, as AHB requires, and used directly as a
   synchronous reset of the AHB half, so a transfer in the first cycle after the reset is
   captured. It clears the AHB half only. A core access in flight completes in the core,
   but its response is dropped, and the AHB half holds the data phase of the next transfer
   until the core half is idle again.

``trst_n``
   Resets the TAP controller, the instruction register and ``BIST_CTRL`` asynchronously,
   whether or not ``tck`` runs. ``tms`` must be high while ``trst_n`` rises, which keeps the
   controller in Test-Logic-Reset, so the release needs no synchronizer. Clearing
   ``BIST_CTRL`` drops BIST enable, which stops any run and hands the macros back to the
   data path.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is timed against ``core_clk`` from the mean clock arrival at the
partition's registers. The delay is the part of the cycle that the top uses outside
the partition. Minimum delays are zero.

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay in ``func`` and ``bist``
     - Delay in ``shift`` and ``capture``
   * - ``elem_data``, ``elem_valid``, ``elem_sof``
     - 600 ps
     - 40% of the period
   * - ``wt_*``, ``sum_*``
     - 550 ps
     - 40% of the period
   * - ``rst_n``
     - 400 ps
     - 40% of the period
   * - BIST and scan ports (south)
     - 40% of the period
     - 40% of the period

The reset leaves the last flop of the top's reset synchronizer and one buffered net
takes it to the four partitions and the top's own flops. At SS it reaches the partition
pins 300 to 350 ps after the top's clock edge, and the levels' mean clock arrivals may
differ by 30 ps, so the top needs at most 380 ps and gets 400 ps. The partition keeps
513 ps of the 913 ps left after uncertainty for its reset tree to every flop. A reset
register inside the partition would shorten this path but would release the
partitions one cycle after the top's own logic, so the reset is budgeted instead.

Floorplan
---------

The partition outline is sized from its placed netlist, because the 54% target holds
for the routed partition and earlier layouts grew only 3% from placement to global
routing. For the current RTL (run ``dbf_partition_bank``):

.. list-table::
   :header-rows: 1

   * - Item
     - um²
   * - standard cells after placement repair, scan flip-flops included
     - 8,251
   * - growth to global routing, 3%
     - 248
   * - taps and macros
     - 2,127
   * - total, at 54% of the core
     - 10,626 of 19,675

That gives a die of 155.928 x 130.2 um (1.2:1), 38% more than the 14,724 um² of the
first banks. Both sides are 0.024 um over a multiple of 0.048 um, so the pins stay on
their tracks in all four orientations at the top. The history macros stand at the west
edge next to the analysis filter, the weight banks at the north-east corner and the sum macros at the south-east
corner beside the east pins, every macro with its pins towards the logic. Signals route
on M2 to M6, and the supply pins are on M6.

The top's die is two partition heights, the 10 um middle channel and two 4.32 um
margins high, and 1.5 times that wide. What is left between the partitions, after two
10 um channels and the margins, is the centre column with ``lib0`` at the north,
``lib1`` at the south and the adder-tree and broadcast registers in the middle row.
With the 155.928 x 130.2 um partition of the current RTL the die is 418.392 x 278.910 um
and the column 77.9 um wide (run ``bank_layout_01``), and the beam synthesis is placed in
the column around the history macros. With the first banks' 132.168 x 110.136 um partition
(run ``top_floorplan_01``) the die was 358.452 x 238.950 um and the column 65.5 um wide, so
the channels and margins took the top's logic that the column could not hold. Signals route on M2 to M7. M7, M8 and M9 carry the grid, fed from a 50 um bump
array for each rail.

Power and IR drop
-----------------

Static IR drop is judged at full load with a band switch running: the power of the
top-level bench's sustained workload (``test=workload``) over the window of the band switch
that it runs inside its stream of back-to-back frames, from edge ``E`` to the last shadow
write (its figures ``broadcast_start_ns`` and ``broadcast_end_ns``). The specification's 3%
at 1.25 times that power is 2.4% at it. The drops of the two levels add, so the top takes
1.9% and each partition 0.5%, and both levels' sign-off names the same window.

Clocking
--------

``core_clk`` enters at the south edge and is balanced in two steps. Inside a partition
the tree may take 280 ps at SS, and the top's tree reaches the partition clock pins
within 250 ps. The top's own registers are balanced to the partitions' registers (about
530 ps at SS), not to the partition pins, because the sum and broadcast paths between
the levels hold only a wire. Every memory's clock pin is tapped about 40 ps ahead of its
input registers, which gives the memories their 50 ps of input hold at FF. In test mode
the AHB half is clocked from ``core_clk`` through the test clock mux, and that branch is
tapped so that its registers arrive with the core registers.

The first trees (runs ``dbf_partition_route`` and ``top_cts_01``) put the partition
registers at 230 to 288 ps, the partition pins at 213 to 223 ps and the top's registers
at a mean of 530 ps at SS. The flat insertion reached 596.6 ps and the flat spread
112.7 ps, against 595 ps and 100 ps, so the balance is open work.

Test
----

Full scan with clock gating. ``test_mode`` is high in the ``shift`` and ``capture`` modes
and selects ``core_clk`` for the AHB half. ``scan_en`` selects shift. The top ports carry
40 chains: bits 0 to 7 for the top's own flip-flops and ``8+8p`` to ``15+8p`` for partition
``p``.

Each of the 28 macros has a March C- engine of its own (10N operations: up w0; up r0 w1;
up r1 w0; down r0 w1; down r1 w0; up r0, with all-zero and all-one words). On two-port
macros, reads use the read port and writes the write port. BIST is run through the TAP:
``BIST_CTRL`` sets enable, start and the 28-bit macro select, and ``BIST_STATUS`` gives 28
done and 28 fail bits. Macro numbers are listed in :doc:`interface`. All selected engines
run in parallel. An engine does one operation a cycle, so its run takes ``10N`` cycles plus
at most 8 for start and read-back, where ``N`` is the macro's word count (256 for the
weight banks and the library, 64 for the histories, 32 for the element sums). The run of
all 28 therefore ends within 2,700 core cycles of the start. BIST
overwrites the weights, the library and the histories, so the weights must be reloaded
and a band switch run afterwards. The March C- run leaves every word at zero. When BIST
enable falls, each partition makes bank 0 active and marks it unknown, as after a core
reset, and the histories are cleared again. ``STEER`` keeps its value.

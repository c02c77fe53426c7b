Production test
===============

Washita-DBF is tested by full scan and by March C- BIST on its 28 macros. This page gives
the test program what it needs beyond the ports, codes and register fields in
:doc:`interface`. The test clocks and the chain numbering at the ports are in
:doc:`specification`.

Scan chains
-----------

Each partition has eight chains stitched in placement order, and the top has eight more
for its own flip-flops. At the top ports, chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, and chains 8 to 39 pass through a partition chain and then one top
flip-flop beside their scan output (``scan_retime_u_partP_I``), which takes the bit from
the partition's end latch on the next rising edge. That flip-flop is the chain's last
position. The TAP flip-flops run on ``tck`` and are not scanned.

A shift needs ``test_mode`` and ``scan_en`` high, and moves every chain by one bit on each
rising ``core_clk`` edge. The flip-flops are ``SDFH`` cells, which have only a QN output,
so every flip-flop inverts the bit that passes through it. The polarity of each cell and of
each chain is therefore listed rather than assumed. A ``DLLx1`` lockup latch is placed
wherever a chain changes clock branch, and at the end of every partition chain so that
the partition boundary is crossed on a held value and the top's retiming flip-flop takes
it half a period later. A latch holds the bit for the low
phase of the clock and adds no shift cycle.

Chain description
~~~~~~~~~~~~~~~~~

The chain description is ``doc/generated/scan_chains.txt``. ``make scan-description``
traces it from the final databases of both levels (``6_final.odb``), following each chain
from its scan input through buffers, inverters, lockup latches and the partition's own
chains to its scan output, and writes it with a header that names the databases. Each
chain has one ``chain`` line, one ``cell`` line a flip-flop in shift order from the scan
input, and a ``lockup`` line after each cell whose output a latch holds.

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``chain``
     - index, scan input, scan output, length, inversion, lockup latch count
   * - ``cell``
     - chain, position (1 next to the scan input), inversion, clock branch, instance
   * - ``lockup``
     - chain, position of the cell it follows, clock branch, instance

A cell's inversion is 1 when the flip-flop holds the complement of the bit applied at the
scan input, and a chain's inversion is 1 when the bit at the scan output is the complement
of the bit applied. A load of a chain of length ``L`` applies the bits for positions ``L``
down to 1 on ``L`` successive edges, each as the wanted value XOR the cell's inversion. On
unload, the value held at position ``p`` appears at the scan output after ``L - p`` edges,
as that value XOR the cell's inversion XOR the chain's inversion. Instance names are those
of the final netlists, with the partition instance (``u_part0`` to ``u_part3``) and a slash
ahead of a partition's own names.

``make scan-partition`` and ``make scan-top`` check the chains against the specification's
targets and shift a random stream through every chain of the final netlists
(``6_final.v``) in Verilator, comparing the scan outputs with the description's lengths
and inversions. ``make targets-top`` checks the chain counts, lengths and balance at both
levels together with the top's floorplan targets.

BIST
----

All selected engines start together and each one runs March C- on its macro. A run is
started and read out through the TAP as follows:

1. Reset the TAP with ``trst_n``, or with five ``tck`` cycles with ``tms`` high.
2. Load the instruction ``BIST_CTRL`` and shift in 30 bits with enable and start set and
   the select bits of the macros to test. Enable and start may be set in the same update,
   and a further run needs start written low first.
3. Wait until ``bist_done`` is high. Without that pin, wait at least 2,700 core cycles and
   then three ``tck`` cycles, so that the status has crossed into the ``tck`` domain.
4. Load the instruction ``BIST_STATUS`` and shift out its 56 bits, bit 0 first.
5. Load ``BIST_CTRL`` with enable low to hand the macros back to the data path.

The macros pass when every done bit equals its select bit and every fail bit is low. The
status register shows only the selected macros, so unselected bits read 0. A macro that
does not finish reads as done 0, and a fail bit names the macro directly. A run leaves
every word of the tested macros at zero, so the bring-up sequence in :doc:`integration`
must be repeated before frames are processed.

Each engine takes ``10N + 4`` core cycles for a macro of ``N`` words, so the 256-word
macros set the length of a run of all 28.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Words
     - Engine cycles
   * - ``6p``, ``6p+1``
     - ``u_partP/u_weights.g_bank[0].u_macro``, ``g_bank[1]``
     - 256
     - 2,564
   * - ``6p+2``, ``6p+3``
     - ``u_partP/u_analysis.g_history[0].u_macro``, ``g_history[1]``
     - 64
     - 644
   * - ``6p+4``, ``6p+5``
     - ``u_partP/u_sums.g_sum[0].u_macro``, ``g_sum[1]``
     - 32
     - 324
   * - 24, 25
     - ``u_band_library/u_library_0``, ``u_library_1``
     - 256
     - 2,564
   * - 26, 27
     - ``u_beam_synth/u_history/g_macro[0].u_history``, ``g_macro[1]``
     - 64
     - 644

Partition ``p`` is the instance ``u_partP`` with ``P`` equal to ``p``. The measured time
from the ``tck`` edge that loads ``BIST_CTRL`` to ``bist_done``, synchronizers included,
is in the results of :doc:`verification`.

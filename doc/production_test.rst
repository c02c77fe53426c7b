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

The test program takes the chains from ``doc/generated/scan_chains_washita_dbf.txt``, which
holds all 40 chains at the top's ports with the partition chains in place. The partition's
own eight chains at its pins are in ``doc/generated/scan_chains_dbf_partition.txt``.
``make scan-description`` writes both from the final databases (``6_final.odb``),
following each chain from its scan input through buffers, inverters, lockup latches and
the partition's own chains to its scan output. The header of each file names the
databases and the commit. The committed files were traced from ``signoff_09``'s final
databases, the top's test-mode ECO round and the partition's ECO round. Each chain has one ``chain`` line, one ``cell`` line a flip-flop
in shift order from the scan input, and a ``lockup`` line after each cell whose output a
latch holds.

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``chain``
     - index, scan input, scan output, length, inversion, lockup latch count, retiming
       flip-flop count
   * - ``cell``
     - chain, position (1 next to the scan input), inversion, kind, clock branch, instance
   * - ``lockup``
     - chain, position of the cell it follows, clock branch, instance

A cell's kind is ``scan`` for a flip-flop of the design and ``retime`` for a retiming
flip-flop, whose D and SI pins share one net, so it holds no design state. The trace finds
them by that connection, and they are the 32 ``scan_retime_u_partP_I`` cells of the top.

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

All selected engines start together, and each one runs March C- on its macro, with reads
on the read port and writes on the write port of a two-port macro. The BIST description
``doc/generated/bist_description.txt`` lists each of the 28 macros with its select bit in
``BIST_CTRL``, its done and fail bits in ``BIST_STATUS``, its size and ports, its engine's
cycles and the register stages between the engine and the TAP, and the TAP steps of a run
of each macro alone, of all 28 together and of the hand-back. ``make bist-description``
writes it from the RTL. Yosys elaborates the design with the engines kept as cells, and
each engine is traced back to ``BIST_CTRL``, forward to the ``BIST_STATUS`` shift register
and forward to the memory pins that its requests reach. Only the instruction codes and
data register lengths are read from the TAP's source. The memory names are checked against
both final netlists; the committed file was checked against ``signoff_09``'s.

A run is started and read out through the TAP as follows, with the values of the
description's steps for the macros chosen:

1. Reset the TAP with ``trst_n``, or with five ``tck`` cycles with ``tms`` high.
2. Load the instruction ``BIST_CTRL`` and shift in enable with the select bits (step 2),
   then load it again and shift in the same value with start set (step 4). A run starts
   on the rising edge of start, so start must be low before each run.
3. Wait until ``bist_done`` is high, or for the core and ``tck`` cycles of step 5.
4. Load the instruction ``BIST_STATUS`` and shift out its 56 bits, bit 0 first (steps 6
   and 7).
5. After the last run, load ``BIST_CTRL`` with enable low (the hand-back steps) to give the
   macros back to the data path.

The macros pass when the done bit of every selected macro is 1 and every fail bit is 0.
``BIST_STATUS`` shows only the macros selected in ``BIST_CTRL`` when it is captured, so the
bits of the others read 0. A macro that does not finish reads done 0, and a fail bit names
its macro directly. A run writes only the macros that it selects and leaves every word of them at zero (the
histories are cleared when enable falls in any case), so the bring-up sequence in
:doc:`integration` must be repeated before frames are processed. For example,
a run of all 28 waits 2,570 core cycles for the 256-word engines of the partitions (five
register stages, then ``10N + 4`` cycles and one for the asynchronous start), and the
result shows three ``tck`` cycles later.

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``tap``
     - instruction register length, ``tck`` and ``core_clk`` periods (ns)
   * - ``instruction``
     - name, code (most significant bit first), data register length
   * - ``field``
     - register, field, first bit, width
   * - ``macro``
     - index, select bit, done bit, fail bit, words, bits, ports, engine cycles, start
       stages, status stages, memory cell, instance, and for a partition's macro its
       ``bist_sel``, ``bist_done`` and ``bist_fail`` pins
   * - ``port``
     - macro, engine request, the memory pins that it reaches
   * - ``step``
     - sequence, number, and an instruction scan, a data register scan (length, value in,
       value out) or a wait

The partition pins in the ``macro`` lines serve a test of the partition alone, which the
partition testbench runs by driving them directly.

``make bist-sequence`` compares the testbench's BIST runs with the committed description.
The TAP driver prints every instruction and data register scan, and the check fails on a
scan with an instruction or a length that the description does not list, a ``BIST_CTRL``
value that does not decode into its fields, a run whose first four steps differ from the
description's, a ``BIST_STATUS`` read after a run that differs from the done bits of the
macros run, or a ``bist_done`` time outside the description's wait. The run of all 28 must
appear step for step, and the check also regenerates the description and fails when the
committed one no longer follows from the RTL. ``make signoff`` runs it on the four
gate-level runs of ``test=bist`` on the final netlist that sign-off's ``gatesim`` leaves in
``build/signoff/washita_dbf/gatesim/final``. ``test=bist`` runs all 28 macros step for
step, and three subsets and five macros alone (7, 14, 23, 24 and 27) by the same rules.

The bench's ``test=bist_faults`` runs the single-macro sequence of every macro, in the
description's order and with its wait, with one bit of that macro's memory model stuck (on
the read data, and in a second run of a two-port macro on the data written). Each run must
end with that macro alone done and failing in ``BIST_STATUS``, so a select code that starts
another macro of the same kind is caught, which no run on good memories can show. It is not
checked by ``make bist-sequence``, whose rules expect good memories. The test failed on
three copies of the RTL with two macros' select, done and fail wiring swapped (the two
library memories, the two sum memories and the two weight banks of each partition), on
which every other run passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Test
     - Netlist
     - Result
     - Run
   * - Scan shift, ``make scan-partition``
     - partition final netlist
     - 8 chains of 713 to 732 flip-flops pass
     - ``signoff_09``
   * - Scan shift, ``make scan-top``
     - top final netlist with the partition's
     - 40 chains pass (top 690 and 691, partition chains with their retiming flop)
     - ``signoff_09``
   * - BIST, sign-off ``gatesim``
     - top final netlist
     - 24 of 24 items pass, ``test=bist`` included (2,632 cycles for all 28 macros)
     - ``signoff_09``
   * - ``make bist-sequence``
     - the ``test=bist`` runs above
     - the runs follow the description step for step; the moved select code fails
     - ``signoff_09``

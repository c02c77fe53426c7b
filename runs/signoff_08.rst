Run signoff_08: the top laid out from the renamed synthesis
===========================================================

The top's stages of ``make signoff`` at 12 threads, in a clean checkout of commit
``1975434``, whose top synthesis maps the unpacked register arrays word by word
(``synth_memories.tcl``). The partition was not built again: its build folder, hand-off
views and passing sign-off report were copied from ``signoff_07``, whose partition
inputs (RTL, constraints, partition flow) are the same at ``1975434``. The ECO scripts
have changed since ``signoff_07``'s partition round, so ``make partition-eco`` would run
that round again; it was not run. The top's stages ran one target at a time:
``top-synth`` to ``top-grt`` beside ``signoff_07``'s test-mode round, ``top-route`` once
that round's route was done, then ``top-eco``, ``top-eco-swap`` and ``top-eco-test``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - synthesis
     - 45,310 cells (45,544 in ``signoff_07``), 5,762 flops, each named by word and bit
       (``u_ifft_feed/delay_re[15][15]``)
   * - placement repair
     - -231.0 ps at the start (-166.5 in ``signoff_07``), +0.025 ps after; 163 hold buffers
   * - tree
     - 1,186 hold buffers (1,345 in ``signoff_07``)
   * - global route
     - no overflow, 15.77% of resources, 480,463 um
   * - detailed route
     - 19,848, 3,006, 2,426, 118, 9, 4, 4 and 0 violations; 2 h 9 min at 12 threads,
       24.9 GB, beside ``signoff_07``'s checks
   * - functional ECO round
     - 2 clock leaves split, 1 trunk sink moved, 181 repeaters, 1,063 cells resized (906
       of them VT swaps), 175 hold buffers

The functional round's rows before its route (ps)::

    stage      setup WNS    setup TNS  count   hold WNS     hold TNS  count   slew    cap
    input          -29.4       -563.3     69      -20.5       -221.8     33     73      0
    edited         -29.4       -563.3     69      -20.5       -221.8     33     20      0
    design         -29.4       -563.3     69      -20.5       -221.8     33      7      0
    sized            6.0          0.0      0      -20.5       -221.8     33      7      0
    repaired        29.6          0.0      0       10.0          0.0      0      7      0
    groute          33.6          0.0      0      -26.8      -8493.4    878      0      0
    routed          14.2          0.0      0       -0.1         -0.1      1      0      0

The round routed clean on its first try (7,074, 631, 511, 36, 3 and 0 violations), 78
minutes in all, with no slew pin left in its own timing. The swap stage found no setup
miss under ``flow.sdc`` and swapped nothing.

rtl on the routed top
---------------------

``signoff run --only rtl`` on the detailed route's database (``-D stage=5_route``, base
variant) reads nothing failing under the top's ``rtl`` pending row: every register of
the IFFT's delay lines now pairs with its RTL word. 446 of 18,686 compare points (adder
tree and multiplier registers) rest on 20,000 random cycles, as the check's note says.
Excerpt: ``runs/excerpts/signoff_08_top_rtl.txt``.

Not yet run
-----------

The test-mode round (started after the swap stage), the top's hand-off and all of the
top's checks. Until they pass, ``signoff_07`` stays the signed-off layout.

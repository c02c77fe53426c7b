Run signoff_07: make signoff of ab52970 (in progress)
=====================================================

``make signoff FLOW_THREADS=12`` in a clean checkout of commit ``ab52970``,
with its build folder inside the checkout. The partition's stages up to global
route were started first with the make's own stage targets (``make -j1
ORFS_THREADS=12 partition-synth partition-floorplan partition-place
partition-place-repair partition-cts partition-grt``), while a routed trial held
the memory that the partition's detailed route needs. ``make signoff`` then
found those stages up to date and went on from the detailed route.

State when this record was written:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - partition detailed route
     - 0 violations
   * - partition ECO round
     - input -1.6 ps, sized +6.1 ps, hold +10.0 ps before routing; routed
   * - partition hand-off views
     - written
   * - partition checks, beside the top's flow
     - ``signoff-partition``, ``scan-partition``, ``partition-targets``,
       ``partition-memory-vias`` and ``fourstate`` passed
   * - top grid (new M7 pairs, M8 and M9)
     - built at the floorplan without error
   * - top tree, global route
     - 1,345 hold buffers at the tree; no overflow
   * - top detailed route
     - running

The partition's sign-off reads ``SIGNOFF OPEN dbf_partition``: 27 checks pass
and only ``record`` is open, since its figures are still the first banks'
(``lock`` is not applicable from a checkout with no lock beside it). Setup
+6.2 ps and ``scan_out`` +24.4 ps at SS, hold +10.0 ps at FF, 63,983 cells
synthesized, cell area 8,474.9 um², die 20,302 um², 83.1 mW over the band
switch window, drop 0.27% (VDD) and 0.30% (VSS); its scan wiring is 2.72% with
chains of 713 to 732 flops. These equal ``dbf_partition_cts_03``'s figures,
from the same placement and ECO round.

::

    SIGNOFF OPEN dbf_partition (not signed off): 27 passed; open: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SCAN CHECK PASSED: 0 failed on build/dbf_partition/results/asap7/dbf_partition/eco/6_final.odb

The top's ECO settings changed after ``ab52970`` (commit ``12d1109``: a 30 ps
setup margin and a buffer chain for each load). They are to be pulled into the
checkout before its ECO round starts, and this record then names the commit at
which the make finished and which stages ran under which commit.

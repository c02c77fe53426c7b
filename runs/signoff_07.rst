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
   * - top grid (new M7 pairs, M8 and M9)
     - built at the floorplan without error
   * - top stages, partition checks
     - running side by side

The top's ECO settings changed after ``ab52970`` (commit ``12d1109``: a 30 ps
setup margin and a buffer chain for each load). They are to be pulled into the
checkout before its ECO round starts, and this record then names the commit at
which the make finished and which stages ran under which commit.

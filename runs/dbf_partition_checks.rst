Partition: flow checks seen failing
===================================

Two checks of the partition flow were run on inputs that break them, before
they were trusted on the real design.

Supply connections at global placement
--------------------------------------

``make partition-flow-checks`` (``flow/common/flow_checks.tcl``) failed on the
first globally placed database in every mode::

    FAIL: supply pin input235/VSS is not on a GROUND net
    FAIL: supply pin input236/VDD is not on a POWER net
    FAIL: 15232 supply pins in all are unconnected
    FLOW CHECKS FAILED: 11 faults in func.sdc on 3_3_place_gp.odb

The input buffers, repair buffers and tie cells that placement adds were not
joined to the supplies, because ORFS runs ``global_connect`` only in its final
report. The partition's config now runs it after global placement, resizing
and detailed placement (``flow/common/supply_connect.tcl``), and the check
passed in all four modes on the next placement.

The same check first also failed in the power grid itself: ``check_power_grid``
reported 315 shapes cut off, all of them tie cells that the floorplan's tie
repair leaves at one point of the core before placement. The check now judges
the grid with the fixed instances alone (macros, taps and straps) and leaves
the cells to the supply-pin test above, since unlegalized cells meet no rail.

Unconstrained endpoints in the shift mode
-----------------------------------------

On the partition RTL, the flow checks then failed in the shift mode alone
with ``Warning: There are 1032 unconstrained endpoints`` (``sum_data``,
``bist_done`` and the registers behind them). All of them lie behind the
partition's clock gates, whose test enable is ``scan_en``: OpenSTA passes no
edge through an ICG whose enable is held at 1, although sign-off times these
registers (``signoff --early`` passed the same database in every mode). The
check now lists such endpoints apart, and only when every register that
starts a path to them is clocked through a held gate::

    note: 1032 endpoints lie behind clock gates that case analysis holds open (705 gated pins)
    FLOW CHECKS PASSED: shift.sdc on 3_3_place_gp.odb

To show that a real fault still fails, ``tests/cases/partition_bad_constraints.sdc``
(a clock alone, and a delay on a port that does not exist) was checked on the
same database::

    FAIL: SDC: [WARNING STA-0366] port 'elem_strobe' not found.
    FAIL: unconstrained endpoint bist_done[0]
    ...
    FLOW CHECKS FAILED: 2788 faults in partition_bad_constraints.sdc on 3_3_place_gp.odb

Floorplan targets on a bad floorplan
------------------------------------

``tests/cases/partition_bad_floorplan.tcl`` turns the R0 weight bank to face
the die edge, moves the clock pin to the north edge and adds one M7 strap, and
a copy of ``config.mk`` set ``MAX_ROUTING_LAYER = M7``::

    openroad -no_init -exit tests/cases/partition_bad_floorplan.tcl   (DATABASE, BAD)
    openroad -python -exit flow/dbf_partition/check_floorplan.py BAD_CONFIG BAD floorplan

    FAIL  routing layer setting  MAX_ROUTING_LAYER = M7 (target M6)
    FAIL  no metal above M6      1 nets, e.g. ['VDD M7']
    FAIL  pin sides              1 misplaced, e.g. ['core_clk on the north edge at 50.0 um (target east, south half)']
    FAIL  macro pins face logic  u_bank1 has 0.0 um in front of its pins
    FLOORPLAN CHECK FAILED: 4 failed on bad_floorplan.odb at floorplan

Every planted fault was found, and nothing else failed. The check also exits
non-zero when it cannot read its database.

Both were run on a floorplan of the partition's ports and macros before the
RTL was complete, with the same scripts and settings.

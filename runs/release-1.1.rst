Release 1.1: the top's hold cells at their causes, spare islands, both revisions on the new base
===============================================================================================

Release 1.0's figures are those of its release run at 9c41575 (runs/release-1.rst) and of the cell
account on its layouts (runs/cell-account/1.0). Release 1.1's figures come from the whole sign-off runs
with ``--record`` named in each row (runs/signoff.csv), from ``make cell-account-LEVEL`` on the same
layouts (runs/cell-account/1.1) and from the project's checks on them; the layouts and their runs are in
runs/route-5.rst (partitions, run L) and runs/route-6.rst (top, run P; both ECOs). The default thread
counts were used throughout.

Records
-------

.. list-table::
   :header-rows: 1

   * - level
     - layout of commit
     - whole run with ``--record`` at
     - result
   * - ``kvq_lane``
     - eec6394
     - eec6394
     - SIGNOFF PASS; setup +40.4 ps, hold +6.9 ps, 33.94 mW; 35,622 cells (419 spares)
   * - ``kvq_ctrl``
     - eec6394
     - eec6394
     - SIGNOFF PASS; setup +26.9 ps, hold +9.1 ps, 26.23 mW; 37,977 cells (335 spares)
   * - ``kvq_top``
     - 359533a
     - 359533a (recorded in 0c93b68)
     - SIGNOFF PASS; setup +18.3 ps, hold +10.5 ps, 174.60 mW for the macro; 26,979 cells (1,056 spares)
   * - ``kvq_lane_eco``
     - 0f35c34 on the lane of eec6394
     - 0f35c34 (recorded in 0c93b68)
     - SIGNOFF PASS; setup +29.4 ps, hold +7.4 ps, 34.03 mW; 80 cells added, 2 moved
   * - ``kvq_ctrl_eco``
     - 0f35c34 on control of eec6394
     - 0f35c34 (recorded in 0c93b68)
     - SIGNOFF PASS; setup +24.4 ps, hold +8.7 ps, 26.24 mW; 128 cells added, 10 moved
   * - ``kvq_top_eco``
     - the top of 359533a around both ECO partitions
     - 3562eed
     - SIGNOFF PASS; setup +18.3 ps, hold +10.5 ps, 174.95 mW for the macro

The partitions' layouts of eec6394 came out byte for byte the same at every later commit of this
release (route 6), so their records stand for the release's layouts.

.. code-block:: text

   SIGNOFF PASS kvq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=16595 cell_area_um2=5224.2 wire_length_um=6.2169e+05 power_mw=174.6
            setup_slack_ns=0.018277 hold_slack_ns=0.01046 timed_endpoints=41914
   SIGNOFF PASS kvq_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: power_mw=34.03 setup_slack_ns=0.029387 hold_slack_ns=0.007368
   SIGNOFF PASS kvq_ctrl_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: power_mw=26.237 setup_slack_ns=0.024437 hold_slack_ns=0.008711
   SIGNOFF PASS kvq_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: power_mw=174.95 setup_slack_ns=0.018277 hold_slack_ns=0.01046

The project's checks on these layouts (at 0c93b68 and ec14bf4, whose reorder rewrites only the chain
report, with the layouts unchanged):

.. code-block:: text

   scan shift, base: kvq_lane, kvq_ctrl, kvq_top: result PASS each (11 chains at the top)
   scan shift, ECO netlists: result PASS at every level
   four-state, netlists: kvq_top PASS (1570 clk and 697 hclk cycles, 79022 output bits, 0 unknown);
            ECO netlists of the lane, control and the top PASS
   flat timing, base: func SS setup worst=4.35 ps, FF hold worst=8.49 ps; shift SS 277.46, FF 8.49; failing=0
   flat timing, ECO:  func SS setup worst=1.72 ps, FF hold worst=8.75 ps; shift SS 277.46, FF 8.75; failing=0
   PASS kvq_top slvt: 266 of 26979 cells, 1.0% against 28%
   PASS kvq_top reach: 25923 cells within 27.5 um of an island cell; limit 30 um
   ECO levels: check-routed and check-routed-spares of the lane and control PASS

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - target
     - from
   * - hold cells at the top, cell account
     - 8,747: 5,058 at the tree stage, 3,689 at global route (the issue's 4,582 + 4,318 came from
       runs/route-4.rst, counted otherwise)
     - 1,688: 921 at the tree stage, 767 at global route, 0 on the routed layout
     - at most 2,186 (a quarter of 8,747): met
     - runs/cell-account/1.1/kvq_top.txt, layout of 359533a
   * - the top's routed cells, spares aside, taps counted alike (left out in both)
     - 33,367
     - 25,923 (26,979 less 1,056 spares)
     - at most 26,807 (33,367 less three quarters of 8,747): met
     - as above
   * - hold cells in each partition
     - lane 5,687, control 1,811
     - lane 4,418, control 1,553
     - not more: met
     - runs/cell-account/1.1, layouts of eec6394
   * - control's hold at sign-off (FF)
     - +3.0 ps
     - +9.1 ps
     - at least +5 ps: met
     - whole run at eec6394
   * - setup at sign-off
     - lane +42.7, control +17.4, top +39.8 ps
     - lane +40.4, control +26.9, top +18.3 ps
     - at least lane +37.7, control +12.4, top +34.8 ps: lane and control met, the top missed
     - whole runs at eec6394 and 359533a; runs/route-6.rst for the top's four layouts
   * - flat timing, func and shift
     - +2.4 ps setup, +2.9 ps hold
     - +4.35 ps setup, +8.49 ps hold (shift +277.46 / +8.49)
     - passes: met
     - ``make flat-timing`` at ec14bf4
   * - macro power at sign-off, bench activity
     - 176.6 mW: lanes 4 x 34.32, control 26.28, the top's own logic 13.0
     - 174.6 mW: lanes 4 x 33.94, control 26.23, the top's own logic 12.6
     - not above 176.6 mW: met
     - whole runs at eec6394 and 359533a
   * - SLVT share
     - 0 / 21.1 / 0.8%
     - 0 / 22.2 / 1.0%
     - at most 28%: met
     - ``make check-routed-LEVEL`` on the layouts above

The top's setup target is missed after four layouts that tried three changes (runs/route-6.rst); its best
signed-off figure is +18.3 ps, and what limits it is the hold repair of the AXI handshake inputs, whose
cells the flow's 20 ps port hold margin places on logic shared with the long paths into the dispatch and
the tag counters. It stays in signoff/pending.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran at commit 8d436bb in a clean checkout (``git clone`` of the
project beside it, with no build folder) and took 125 minutes (7,510 s). It synthesized every level,
laid out the partitions and the top, ran the whole runs of the three base levels, the base revision's
checks, both ECO stages with their proofs and counts, the whole runs of the three ECO levels and the ECO
revision's checks. Every level gave SIGNOFF PASS under the release bars, each figure within 2% of the
records above (every slack and power figure equal to them), and no step failed:

.. code-block:: text

   SIGNOFF PASS kvq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvq_ctrl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kvq_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvq_ctrl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   figures, kvq_top: setup_slack_ns=0.018277 hold_slack_ns=0.01046 power_mw=174.6
   figures, kvq_top_eco: setup_slack_ns=0.018277 hold_slack_ns=0.01046 power_mw=174.95
   scan shift: result PASS at every level of both revisions
   four-state: RTL and netlists of every level PASS on both revisions; the forced-X case fails as it must
   flat timing, base: func SS setup worst=4.35, FF hold worst=8.49; shift 277.46 / 8.49; failing=0
   flat timing, ECO:  func SS setup worst=1.72, FF hold worst=8.75; shift 277.46 / 8.75; failing=0
   PASS kvq_lane slvt: 0 of 35622 cells; PASS kvq_ctrl slvt: 8441 of 37977, 22.2%; PASS kvq_top slvt: 266 of 26979, 1.0%
   equiv-eco-kvq_lane, equiv-eco-kvq_ctrl: Verdict: EQUIVALENT (exit 0)
   eco-count-kvq_lane: added 80, moved 2; eco-count-kvq_ctrl: added 128, moved 10; eco-count-test passed
   check-supplies-test passed; check-routed-spares of every level PASS

The lock check ran and passed at every level. A first release run, from a clone in a folder whose parent
holds no copy of the lock, gave the lock check as not applicable; it was stopped after the lane's run and
the run above started again from a clone beside the project. The
hand-off of both revisions and doc/integration_tables.rst were then built in the same checkout from this
run (runs/handoff-2.rst).

Spare islands 1: a grid of spare cells at every level
=====================================================

Every level now carries islands of spare cells on a regular grid (doc/plan.rst, section Spare cells). This
run placed all three levels with them, routed the lane and ran part of its sign-off. It started from the
synthesis and floorplans of release 1.0 (9c41575); the partitions were placed, routed and given their views
again, and the top was synthesized again on those views, since the top's synthesis reads them.

Commands, at commit 9e86504, each with ``LAYOUT_THREADS=4 ROUTE_THREADS=4 TOOL_THREADS=4``:

.. code-block:: text

   make place-kvq_top         the partitions to their routed views, then the top's synthesis and placement
   make check-spares-kvq_lane check-spares-kvq_ctrl check-spares-kvq_top
   make gds-kvq_lane check-routed-spares-kvq_lane check-routed-kvq_lane check-floorplan-kvq_lane
   make equiv-placed-kvq_lane
   signoff run signoff/kvq_lane.toml -j 4 --out build/signoff_islands/kvq_lane \
     --only structure,equiv,constrained,clocks,electrical,slack

Wall times of the last pass: lane placement 8 s, tree 22 s, routing 19 s, repair 4 s; control routing
270 to 710 s (the machine was shared); top placement 9 s; the sign-off checks 11 min 15 s; the proof of the
placed lane 16 s.

Placement
---------

.. code-block:: text

   islands: 33 islands of 12 cells (396 cells), 13 moved off macros, 0 dropped beside another, island 2.00 x 0.81 um
   islands: 26 islands of 12 cells (312 cells), 6 moved off macros, 4 dropped beside another, island 2.00 x 0.81 um
   islands: 138 islands of 12 cells (1656 cells), 9 moved off macros, 126 dropped beside another, island 2.00 x 0.81 um

The islands join after the placement repairs, so the layout ahead of detailed placement is that of a run
without them. Detailed placement's analysis read, for lane, control and top, a total displacement of 6458.5,
6788.2 and 5323.9 um and a largest of 17.7, 33.8 and 1.9 um, against 6458.5, 6788.2 and 5519.0 um and 17.7,
33.8 and 2.0 um in release 1.0 (the top's netlist differs from the release's, see above). Compared cell by
cell with a placement without islands from the same inputs (release 1.0's for the partitions, a placement
of the same top session with the top's islands taken out of the settings), the islands moved 845 of the
lane's cells by 198.5 um in all and 1.06 um at most, 5,469 of control's by 1,000.4 um and 1.40 um, and 2,006
of the top's by 533.0 um and 1.55 um. A first version placed the islands ahead of the repairs; the top's
repairs then built differently and detailed placement moved one cell 36.7 um.

``make check-spares-LEVEL``, the kinds' line shortened (each kind 33, 26 and 138 times, in the masters of
flow/settings/islands.tcl):

.. code-block:: text

   PASS kvq_lane islands: 33 islands in 3 columns and 11 rows of the grid, cells at most 1.8 um from their island's centre
   PASS kvq_lane spares: 419 spare cells (396 in islands with their ties, 23 others), 1.39% of 30075 cells
   PASS kvq_lane reach: 29656 cells within 15.6 um of an island cell, the farthest u_scale.old_low\[360\]$_DFF_P_ at (51.4, 226.7); every kind within 17.0 um (xor2); limit 20 um
   PASS kvq_lane ties: 385 unused spares with every input tied, 0 in use
   PASS kvq_ctrl islands: 26 islands in 3 columns and 10 rows of the grid, cells at most 1.4 um from their island's centre
   PASS kvq_ctrl spares: 335 spare cells (312 in islands with their ties, 23 others), 0.99% of 33700 cells
   PASS kvq_ctrl reach: 33365 cells within 15.3 um of an island cell, the farthest _49720_ at (44.2, 51.4); every kind within 16.5 um (inv); limit 20 um
   PASS kvq_ctrl ties: 308 unused spares with every input tied, 0 in use
   PASS kvq_top islands: 138 islands in 24 columns and 11 rows of the grid, cells at most 1.7 um from their island's centre
   PASS kvq_top spares: 1656 spare cells (1656 in islands with their ties, 0 others), 6.99% of 23683 cells
   PASS kvq_top reach: 22027 cells within 16.5 um of an island cell, the farthest _16740_ at (533.3, 94.9); every kind within 17.9 um (xor2); limit 20 um
   PASS kvq_top ties: 1518 unused spares with every input tied, 0 in use

The floorplan checks pass at every level: the lane's utilization is 48.95% and control's 44.98%, with the
islands 0.39% and 0.36% more, left out of the figure. The pictures build/LEVEL/spares_place.png show the
grids: at the lane, the first column stands against the INT8 buffers and the last against the packed
buffers; at the top, islands stand at the centre of every channel, along the bus channel and the north
margin, in the port strip and over the AXI strip, whose west half holds few cells.

Routed lane
-----------

.. code-block:: text

   PASS kvq_lane spares: 419 spare cells (396 in islands with their ties, 23 others), 1.16% of 36047 cells
   PASS kvq_lane reach: 35628 cells within 15.8 um of an island cell, the farthest input3020 at (2.5, 2.3); every kind within 17.1 um (aoi22); limit 20 um
   PASS kvq_lane slvt: 0 of 36047 cells, 0.0% against 28%
   PASS kvq_lane chains: 11416 flops on 2 chains

Detailed routing ended with no violation. The sign-off checks:

.. code-block:: text

   PASS  structure    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  constrained  19 of 19 items passed
   figures: period_ns=0.888 setup_slack_ns=0.041928 hold_slack_ns=0.006554 timed_endpoints=46866

The constrained check found 0 register clock pins without a clock and 0 registers clocked in no mode, so
the 33 spare flops with tied clocks raise nothing; structure found no constant output or unread input. Setup
is +41.9 ps and hold +6.6 ps, against +42.7 and +8.1 ps at the release. The first version, with the islands
ahead of the repairs, gave +43.3 and +8.0 ps on the same checks. The placed lane's netlist is proved equal to
the RTL (``make equiv-placed-kvq_lane``, EQUIVALENT, exit 0).

ECO stage on the new bases
--------------------------

The ECO stage's test of a free spare, taken from flow/eco.tcl and run on the routed lane and control,
accepts the 22 gates of each ECO site and none of the 396 and 312 island cells. Run whole
(``make build/kvq_lane_eco/final.def``, ``make build/kvq_ctrl_eco/final.def``):

- control: 127 cells added, no spare used (128 and none at the release); the first route of the edits
  left 3,008 violations (none at the release), and the two repair rounds ended with none, setup +8.39 ps
  and hold +12.52 ps. A base placed with the islands ahead of the repairs ended its repair with 1,232.
- lane: stops in flow/eco_lane.tcl before taking any cell: ``residual_read[4][5] reaches the adder apart
  from its addend, and no net carries the bit above``. The same flow without islands rebuilds release 1.0's
  placement exactly and its ECO as before (75 cells added, 7 spares used), so the ECO's search of the
  repaired adder fails on the base that the islands leave, not on the change of scripts.

Not run here: routing of the top, sign-off of control and the top, the whole sign-off of any level (the
record check would now see the changed cell counts), the ECO stage's proofs and sign-off, scan shift and
flat timing.

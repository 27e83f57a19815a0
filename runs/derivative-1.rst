Derivative 1: the 16-channel derivative's first full pass
=========================================================

The first layouts of ``kvq16_lane``, ``kvq16_ctrl`` and ``kvq16_top`` (doc/plan.rst, "16-channel
derivative"), from the base revision's RTL with ``LANE_CHANNELS`` = 16 and no other change. Every stage ran
with ``make VARIANT=kvq16`` at the default thread counts (layout 4, routing 8, synthesis 4), the whole
sign-off runs with ``signoff run signoff/kvq16_LEVEL.toml -j 4`` (top ``-j 8``).

Attempt A
---------

Inputs. The partitions' layouts were built from commit ecbf7d8; the top's from c8469f2, whose scan
reorder also walks through the kit's clock inverters. The first top run stopped at its tree stage,
``scan reorder: u_links.rb_data_n[377]$_DFF_P_ SI reached rebuffer5660 (CKINVDCx20_ASAP7_75t_R)``: placement
repair had put a clock inverter on a scan link, which the reorder did not know as an inverter. With the
mended script the partitions' tree stages ran again and gave the same databases (their routes were not
rerun). The lane's and control's sign-off runs used the bench patch of ecbf7d8 (the steady window's print
only), the top's that of 7fa6508 (held latencies exact at 16 channels).

Synthesis
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - worst slack at synthesis (ps)
     - release 1.2, cells
   * - lane
     - 36,613
     - 12,419
     - -95.1
     - 27,843
   * - control
     - 31,118
     - 5,672
     - -51.1
     - 31,111
   * - top, own logic
     - 16,598
     - 8,801
     - -312.0
     - 16,592

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - placed cells
     - utilization at placement
     - worst setup at placement, SS (ps)
   * - lane
     - 88.128 x 250.56 (derived from the netlist)
     - 41,516
     - 49.25% (48.93% by ``make check-floorplan``, islands 0.32% more)
     - +46.4
   * - control
     - 67.392 x 250.56 (release 1.2's)
     - 36,511
     - 45.82% (45.46% by the check)
     - +45.0
   * - top
     - 535.68 x 267.84 (AXI strip 65.66 um)
     - 35,455
     - 16.17% of the top's free core
     - -18.9

Placed timing is at the slow corner with the scan flops and clock gates in, 5% derates and 27 ps of
uncertainty, ideal clocks. Every level is within 5% of the period (44.4 ps); release 1.2's placements gave
+47.1, +54.1 and -47.6 ps. ``make VARIANT=kvq16 check-floorplan-LEVEL`` passed at all three levels (bands: 11
bands, widest 7.59 um; channels at most 10.368 um; SLVT 0%, 24.0%, 0%; 12,419 lane flops on 2 chains).

Clock tree and routing
~~~~~~~~~~~~~~~~~~~~~~

Worst setup and hold in the flow's own timing (SS and FF, ps):

.. list-table::
   :header-rows: 1

   * - level
     - tree: setup, hold
     - global route: setup, hold
     - routed: setup, hold, router violations
   * - lane
     - +26.2, +10.0
     - +41.3, +10.2
     - +67.7, +5.2, 0
   * - control
     - +12.8, +3.9
     - -4.8, -2.9
     - +28.7, +5.0, 0
   * - top
     - -109.6, +9.6
     - -32.7, +9.9
     - -30.5, +10.1, 0

The lane's congestion map at global route (``make VARIANT=kvq16 congestion-map-kvq_lane``,
runs/pictures/kvq16_lane_congestion.png): 8,897 of 67,606 gcells over their room on some layer, the fullest at
233%, against 8,102 of 59,704 and 256% for release 1.2's lane (same command without the variant); the
busiest band is, as at 8 channels, the column between the INT8 buffers and the requantizer. M6 at global
route: 48.1% of its capacity used over the lane (reserved bands counted as used), no gcell over. The lane
routed with no violation. Routed lane: 18,041 um of M6 (release 1.2: 19,004 um).

Cell accounts (``make VARIANT=kvq16 cell-account-LEVEL``, reconciled with the sign-off reports):

.. list-table::
   :header-rows: 1

   * - level
     - counted cells
     - synthesized kept
     - hold buffers (tree, global route)
     - setup repair cells
     - release 1.2: counted, hold buffers
   * - lane
     - 45,058
     - 36,232
     - 4,855 (2,919, 1,934)
     - 1,251
     - 35,622, 4,418
   * - control
     - 38,639
     - 30,086
     - 2,220 (606, 1,199; 410 at the routed repair)
     - 4,079
     - 37,977, 1,553
   * - top
     - 27,136
     - 16,527
     - 2,017 (903, 1,114)
     - 2,950
     - 26,979, 1,688

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (ps)
     - power (mW)
     - IR drop
     - other figures
   * - ``kvq16_lane``
     - FAIL on ``record`` alone (no row yet)
     - +23.5, +8.0
     - 36.18 (SRAMs 25.84)
     - 0.58% (share 2%)
     - 45,058 cells, clock slew 26.7 ps, skew 35 ps; coverage 100/100%; mutants 27/30, 19/20
   * - ``kvq16_ctrl``
     - FAIL on ``record`` alone
     - +26.8, +10.8
     - 26.81
     - 0.89%
     - 38,639 cells; mutants 29/30, 20/20
   * - ``kvq16_top``
     - FAIL on ``slack``, ``levels``, ``goals``, ``record``
     - -21.1, +9.7
     - 186.05 (the macro)
     - 0.66% (share 1%)
     - 27,136 cells; ``lane_page_cycles`` 274.12

Excerpts of the top's report::

   FAIL  slack        41 of 42 items passed, 371 s
           fail setup/func/SS: -0.021113 ns (at least 0), axr_arready to u_dispatch.queue_count[1]$_DFF_P_/D; 8 of 20499 endpoints miss, by 0.06077 ns in all
   FAIL  levels       0 of 2 items passed, 0 s
           fail kvq_lane: build/signoff/kvq16_lane/report.json says FAIL
           fail kvq_ctrl: build/signoff/kvq16_ctrl/report.json says FAIL
   FAIL  goals        1 of 2 items passed, 0 s
           fail lane_page_cycles: 274.12 (at most 272)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for kvq16_top: run once with --record, and commit it
   SIGNOFF FAIL kvq16_top (not signed off): 26 passed; failed: slack, levels, goals, record; not applicable: frozen, antenna, rebuilt, faults

Flat timing across the levels (``make VARIANT=kvq16 flat-timing``)::

   mode=func corner=SS check=setup worst=-24.15 wns=-24.15 tns=-121.14 endpoints=131878 failing=9
   mode=func corner=FF check=hold worst=8.49 wns=0.00 tns=0.00 endpoints=131878 failing=0
   mode=shift corner=SS check=setup worst=275.73 wns=0.00 tns=0.00 endpoints=131878 failing=0
   mode=shift corner=FF check=hold worst=8.49 wns=0.00 tns=0.00 endpoints=131878 failing=0

Failures by class
~~~~~~~~~~~~~~~~~

- Throughput (``goals``, the top): 274.12 cycles per page per lane against 272. The workload's steady window
  held 2,193 cycles with 8 without a W beat and 2,058 R beats (93.8% of the read bus). Cause: bubbles in the
  write path, taken up in the RTL (doc/plan.rst, "16-channel derivative").
- Setup at the top (``slack``, and flat timing's 9 endpoints): the AXI handshake inputs, ``axr_arready``
  first, into the dispatch's queue count and the read manager's tag counters, 8 endpoints, worst -21.1 ps.
  The flow's hold repair put three BUFx2 (85 ps) on the handshake's shared logic before its fan-out, as in
  release 1.1's runs M to P (runs/route-6.rst), where the same inputs limited the top to +18.3 ps.
- Records (``record`` at every level, hence ``levels`` at the top): no row in runs/signoff.csv for a first
  run. Not a fault of the layouts.

No other check failed: equivalence, the RTL match, gate-level simulation, DRC, LVS, IR drop, electrical
rules, clocks, constraints and exceptions passed at all three levels.

Pictures: runs/pictures/kvq16_lane_route.png and runs/pictures/kvq16_top_route.png (routed, attempt A).

Attempt B
---------

Inputs. The write path's two fixes (doc/derivative_throughput.rst: the lane's drain chained from page to
page, 32 credits and 32-word gathers a lane at 16 channels), merged at 6c3da5e; layout inputs unchanged
from there to d3a1a6c. The lane was laid out again; control's netlist came out the same as attempt A's, so
its layout stood. The top was first synthesized in the same make as the lane's new layout, before the lane's
new views existed, and so against attempt A's lane views; a second make (started for flat timing) then
synthesized it again and laid it out at the same time as a third, in the same folder. Both were stopped,
and the top's stages rerun from the floorplan alone on the netlist synthesized against the new views.
``make kvq16-layouts`` now builds the partitions and the top in makes of their own. Whole runs with
``--record``, which wrote the rows of runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed, worst setup (ps)
     - routed in the flow: setup, hold (ps)
     - counted cells (``make VARIANT=kvq16 cell-account-LEVEL``)
   * - lane
     - 36,633 (12,420 flops)
     - 41,630, +44.6
     - +29.5, +8.6, 0 violations
     - 45,607 (hold buffers 5,553: 2,950 tree, 2,598 global route)
   * - control
     - 31,118, the same netlist
     - attempt A's layout
     - +28.7, +5.0
     - 38,639
   * - top
     - 22,801 (12,920 flops)
     - 42,557, -20.8 (``u_ctrl`` to ``u_lane2/mx_req``)
     - -46.5, +5.4, 0 violations
     - 34,946 (sign-off's placed_cells)

The top's outline grew to 542.592 x 267.84 um: the AXI unit with the larger gathers has 4,757.2 um2 of cells at
the floorplan and a guide of 67.70 um, so the row and the unit set the width (AXI strip 72.58 um), above the
535.68 um of 2:1. The lane's congestion map at global route: 9,113 of 67,606 gcells over their room on some
layer, fullest 213%; M2 50.3%, M3 41.1%, M4 37.1%, M5 29.4%, M6 48.1% used (release 1.2's lane: M6 49.1%).

Sign-off:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup, hold (ps)
     - power (mW), IR drop
     - other figures
   * - ``kvq16_lane``
     - SIGNOFF PASS (record written)
     - +28.4, +8.0
     - 35.93 (SRAMs 25.84), 0.61% of its 2%
     - coverage 100/100%, mutants 29/30 and 19/20; clock slew 26.6 ps, skew 30 ps; M6 19,401 um
   * - ``kvq16_ctrl``
     - SIGNOFF PASS (record written)
     - +26.8, +10.8
     - 26.74, 0.89%
     - coverage 99.3/98.7%, mutants 28/30 and 20/20
   * - ``kvq16_top``
     - FAIL on ``slack``, ``clocks``, ``levels``
     - -36.1, +2.7
     - 16.01 of its own (the partitions are counted only where levels finds their runs), 0.52%
     - ``lane_page_cycles`` 272: goals pass; port skew 46.1 ps

Excerpts of the top's report::

   FAIL  slack        41 of 42 items passed, 640 s
           fail setup/func/SS: -0.036102 ns (at least 0), axr_arready to u_dispatch.page_valid[1]$_DFF_P_/D; 17 of 28801 endpoints miss, by 0.1773 ns in all
   FAIL  clocks       9 of 10 items passed, 1269 s
           fail port_skew/func/SS/clk: 0.046092 ns (at most 0.0444), u_axi_read.bus_data[46]$_DFF_P_/CLK at 0.387, mean 0.4331; 17 of 1569 port registers over
   FAIL  levels       0 of 2 items passed, 0 s
           fail kvq_lane: no run of its own has judged this GDS; see 'signoff help levels'
           fail kvq_ctrl: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL kvq16_top (not signed off): 26 passed; failed: slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

Flat timing (``make VARIANT=kvq16 flat-timing``)::

   mode=func corner=SS check=setup worst=-34.85 wns=-34.85 tns=-374.82 endpoints=140216 failing=30
   mode=func corner=FF check=hold worst=5.44 wns=0.00 tns=0.00 endpoints=140216 failing=0
   mode=shift corner=SS check=setup worst=275.73 wns=0.00 tns=0.00 endpoints=140216 failing=0
   mode=shift corner=FF check=hold worst=5.44 wns=0.00 tns=0.00 endpoints=140216 failing=0

Picture of attempt B's routed lane: runs/pictures/kvq16_lane_route_b.png.

Scan shift (``make VARIANT=kvq16 scan-shift``): every chain of the lane (2), control (2) and the top (11,
flat) shifts its patterns through with the traced length and polarity (PASS at each level).

Failures by class:

- Setup at the top, three classes, 17 endpoints: the AXI handshake inputs (``axr_arready``, ``axr_rvalid``)
  into the dispatch and the read manager's counters, -36.1 ps, as in attempt A; control's ``mx_req`` to
  lane 2, -34.4 ps, where control's view gives 745 ps from its clock pin to the port and twelve inverters
  carry it 220 um east (the lanes are 10.4 um wider, so lane 2's pin is 20.7 um further than at 8
  channels); and the write manager's W data select, ``u_axi_write.w_pointer`` to ``axw_wdata``, -21.0 ps,
  which now selects among 8 beats a lane in place of 4. The first two are the flow's (hold repair on the
  handshake's shared logic; a long partition-to-partition wire), the third comes from the larger gathers.
  Placed timing stays within 5% of the period at every level (lane +44.6, top -20.8 ps).
- Port skew at the top: the read bus register's early leaves 46.1 ps ahead of the mean at sign-off, against
  29.6 ps at most estimated at the tree stage. Attempt C holds the estimate to 20 ps.
- ``levels``: the partitions' whole runs passed, on the same GDS and RTL as the top names (each input's hash
  in their reports equals the file's), yet the check found no run of its own for either. The top's run had
  started while the partitions' were still running, with their folders emptied; a whole run takes the
  levels' reports as they stand when it starts (attempt C shows it: a run of ``--only levels`` after the
  partitions' runs had ended passed both, where the whole run started before them had failed both).

Attempt C
---------

The top alone, laid out again with its early leaves held to 20 ps at the tree stage
(``EARLY_LEAD_LIMIT`` in flow/settings/kvq16/kvq_top.tcl, commit 868dfe2; at most 19.9 ps
estimated) on attempt B's netlist and partitions. The partitions' whole runs were made again without
``--record`` on attempt B's layouts, and both gave SIGNOFF PASS with the record compared (28 passed each).

The top in the flow: routed setup -43.0 ps (``u_ctrl`` to ``u_lane2/mx_req``), hold -0.4 ps; 35,437 counted
cells (hold buffers 2,152, setup repair cells 3,809). Its whole run (``--record``), started while the
partitions' runs were still going::

   FAIL  electrical   11 of 13 items passed, 593 s
           fail slew/func/SS: 3 pins over; worst u_axi_write.in_data[248]$_DFF_P_/D 0.3333 ns (at most 0.32), hold13389/Y 0.33 ns (at most 0.32)
           fail slew/shift/SS: 3 pins over; worst u_axi_write.in_data[248]$_DFF_P_/D 0.3333 ns (at most 0.32), hold13389/Y 0.33 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed, 596 s
           fail setup/func/SS: -0.048846 ns (at least 0), u_ctrl/mx_req[2] to u_lane2/mx_req; 2 of 28801 endpoints miss, by 0.05527 ns in all
   PASS  clocks       10 of 10 items passed, 1330 s
   FAIL  levels       0 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL kvq16_top (not signed off): 26 passed; failed: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Then ``signoff run signoff/kvq16_top.toml --only levels`` on the same files: ``PASS  levels  2 of 2 items
passed``. Hold +10.3 ps, port skew 40.9 ps (limit 44.4): clocks pass. IR drop 0.53%.

Picture of attempt C's routed top: runs/pictures/kvq16_top_route_c.png.

Flat timing (``make VARIANT=kvq16 flat-timing``)::

   mode=func corner=SS check=setup worst=-41.82 wns=-41.82 tns=-73.20 endpoints=140216 failing=7
   mode=func corner=FF check=hold worst=8.62 wns=0.00 tns=0.00 endpoints=140216 failing=0
   mode=shift corner=SS check=setup worst=275.73 wns=0.00 tns=0.00 endpoints=140216 failing=0
   mode=shift corner=FF check=hold worst=8.62 wns=0.00 tns=0.00 endpoints=140216 failing=0

Failures by class:

- Setup at the top: control's ``mx_req[2]`` to lane 2, -48.8 ps, 2 endpoints. The AXI handshakes and the W
  data select, which failed in attempt B, met in this layout. Control's view gives 745 ps from its clock pin
  to ``mx_req``, the lane's clock pin stands about 50 ps ahead of control's (the top balances each clock pin
  against its partition's internal latency), and the wire crosses 220 um; a register stage for the request
  in the top's channels, or a later lane clock pin, are the closure's choices.
- Slew at the top: three pins of the write stream's capture register, behind a hold buffer (``hold13389``),
  0.333 ns against 0.32. The flow's electrical repair on the routed layout (``ELECTRICAL_REPAIR``) is on at
  control alone, off at the top.

The top's whole run again once the partitions' runs had ended (``signoff run signoff/kvq16_top.toml -j 12
--record``, on the same files; it wrote the top's rows of runs/signoff.csv)::

   FAIL  electrical   11 of 13 items passed, 443 s
   FAIL  slack        41 of 42 items passed, 448 s
   PASS  levels
   PASS  goals
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kvq16_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup -48.8 ps, hold +10.3 ps, port skew 40.9 ps, IR drop 0.62%, 35,437 placed cells (the cell account
reconciles: runs/cell-account/kvq16/kvq_top.txt), 200,399 cells over all levels. The macro draws 186.43 mW at
bench activity (the four lanes and control by their own runs, 170.46 mW of it), 1,552.4 nJ over the
workload's 8,327.2 ns and 66 committed pages, 23.5 nJ a page (release 1.2's top: 174.60 mW, 1,627.4 nJ over
9,320.9 ns and 50 pages, 32.5 nJ).

Releases as released
--------------------

In a clone of the project beside it with an empty build folder, at 0d90e49: ``make gds-kvq_top``, the
ECO stages and the metal-only stages (default thread counts), and ``make layouts-1.2-check``: 24 files equal release 1.2's. The first try of the check failed on
build/kvq_top/final.gds alone: the first make had synthesized the top before the partitions' views existed
and streamed that layout, and the second, which synthesized and laid it out again against the views, was
not asked for its GDS. Streamed again, the top's DEF, netlist and GDS equalled 1.2's. The clone
was then brought to d498a1a (the write path's fixes in the RTL): the 8-channel synthesis of every level and
of both patched copies ran again and gave the same netlists, so no layout stage ran, and the check passed
again with 24 files.

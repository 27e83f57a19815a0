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

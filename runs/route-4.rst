Route 4: the top's bus stages, crosstalk buffering and the AXI counters
=======================================================================

This pass changed only the top. The partitions are the signed-off layouts of route 3 (commit eedeec7), and
their stages were checked unchanged by content. Every run below went from the top's floorplan to the point
named, at the default thread counts (4 for placement and the tree, 8 for routing and repair).

Causes
------

- The repairs buffered nets into and over the partitions against switching neighbours, which no limit asks
  for. At the last pass's global route that took 11,704 buffers in 9,491 nets (RSZ-9972, "nets into or
  over blocks that need sharper edges"). The top's settings now turn that repair off (tools/pnr_hooks.tcl).
- The read bus register, the halfway stage and the write stream register were left to the placer, which
  put each of them at the two ends of its column. Each bit then climbed a channel to its band. They are
  now placed bit by bit at the height of their pin and held there through global placement
  (`BUS_STAGES`).
- With the halfway stage between lanes 1 and 2, each read bus bit crossed lanes 2 and 3 twice, to the
  stage and back to those lanes' pins. The bands over lanes 2 and 3 then asked up to 183% of what
  detailed routing can take (GRT-9012), and the global route led some of those nets 300 um round, with
  slews up to 533 ps. The stage now stands a channel's width east of lane 3, so that every bit crosses the
  row once, westwards.
- Control's routed view carries an arc from `rst_n` to `hclk` (the core reset into the fabric side's
  synchronizer). Unbounded, it missed by 775 ps at the top's global route. The top's functional
  constraints bound it by one core period, as control's own do.
- The AXI ready inputs went through seven full adders of `count + issue - pop` into the tag counters
  (150 ps short on `axw_awready` in the last pass, 59 ps on `axr_arready` here). The RTL now adds the
  registered term first and lets the late issue pick the result (commit 58e9850), in both tag counters,
  the dispatcher's queue counts and the read manager's buffer credits. The top's bench passes and the
  synthesized netlist is proved equal to the RTL.
- Six constant AXI outputs (burst length, size and type) were driven by buffers that stood by one shared
  tie cell, up to 0.374 ns of slew at their pins at sign-off against the limit of 0.32 ns. Each constant
  output now has a tie cell of its own at its pin.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - A
     - crosstalk repair off, bus register and halfway stage at their bits' heights, halfway between lanes 1
       and 2
     - placement 4,670 buffers in 1,790 nets (10,222 in 2,415 before), global route 414 buffers (11,704
       before); setup -72.2 ps at global route (lane 0 write stream into `u_axi_write.in_data`, a wire led
       round the crowded bands); 183% near (365.9, 108.3) um over lane 3, 9% of the die over 115%
   * - B
     - also the write stream register at its pins' heights
     - -74.9 ps at global route, now on the halfway stage into lane 3 over 300 um of detour; 10% of the
       die over 115%
   * - C
     - halfway stage east of lane 3
     - -59.2 ps at global route on `axr_arready`, 3% of the die over 115%; one detailed route call with 0
       violations in 300 s; -53.9 ps on the extracted routed layout, on the same inputs
   * - D
     - AXI counters in the RTL (58e9850)
     - setup met at global route; routed and repaired with worst setup +32.5 ps in the flow. Sign-off
       slack: setup +35.8 ps, hold +5.1 ps. Electrical failed on 6 constant outputs (0.374 ns)
   * - E
     - a tie cell for each constant output (a75bdbc)
     - sign-off electrical passed; slack: setup -0.6 ps on one endpoint (`u_ctrl/sc_data[19]` into the write
       gather), after the SLVT recovery had given the flow's slack away down to its floor of 10 ps
   * - F
     - the top's repairs and recovery keep 20 ps (6db2d61)
     - 33,367 cells, 261 SLVT (0.8%), worst setup +38.7 ps in the flow, one detailed route call with 0
       violations; the whole sign-off run is below

The repeater count of the last pass is explained by the first two causes. Of this pass's routed top, the
placement inserted 4,670 slew and length buffers in 1,790 nets, about what the 512 read bus bits, the 320
write stream bits and the maxima need across their channels, and the global route 414 more. The hold
buffers are the larger share now: 4,582 at the tree and 4,318 at global route in run F, most of them on
the `axr_rdata` inputs into the bus register (seven a bit) and between the write gather's word registers,
whose clock gates leave their leaves up to 40 ps apart.

Flat timing on run F (`make flat-timing`, after the script stopped marking its session as a layout one):

.. code-block:: text

   mode=func corner=SS check=setup worst=2.42 ... endpoints=123714 failing=0 unconstrained=2
   mode=func corner=FF check=hold worst=2.91 ... endpoints=123714 failing=0 unconstrained=2
   mode=shift corner=SS check=setup worst=302.29 ... failing=0
   mode=shift corner=FF check=hold worst=2.91 ... failing=0

The two unconstrained endpoints are the unread response bits `axr_rresp[0]` and `axw_bresp[0]`. The worst
setup path lies inside control's tracker (a lookup count), which control's own sign-off read at +17.4 ps.

Whole sign-off of the top
-------------------------

Run F's layout was signed off whole with `make signoff-kvq_top SIGNOFF_ARGS=--record` at commit 6db2d61,
which recorded the top's figures in runs/signoff.csv. It took 50 minutes.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  exceptions   2 of 3 items passed
           fail paths: 2 of 8 exceptions match no path in any mode: set_max_delay at
           constraints/kvq_top.func.sdc:19, set_false_path at constraints/kvq_top.func.sdc:21
   FAIL  levels       0 of 2 items passed
           fail kvq_lane: build/signoff/kvq_lane/report.json says PASS, but changed since:
           rtl/top/kvq_axi_read.sv, rtl/top/kvq_axi_write.sv, rtl/top/kvq_dispatch.sv
   figures: setup_slack_ns=0.039763 hold_slack_ns=0.003828 power_mw=183.37 timed_endpoints=41914
   SIGNOFF FAIL kvq_top (not signed off): 27 passed; failed: exceptions, levels

The other 21 checks passed as well, mutants, gate simulation, crossings and clocks among them. The two
exceptions are the bound on the reset crossing into control. They named control's `rst_n` pin with
`-through`, and the timer applied them (that path reads +610 ps in the slack check, against -775 ps without
them), yet sign-off's match reported no path for them, as in the first pass. We have not found out why;
the pin is the path's endpoint, a timing check of control's view. They now
start from the clock pin of the top's leaf register, `u_reset.ctrl_leaf_n`, which reaches no other hclk
endpoint. The levels check needs the partitions' own whole runs again, since the RTL that they list changed
with the AXI counters.

.. list-table::
   :header-rows: 1

   * - figure
     - route 3 (first pass's top)
     - this pass
   * - top routed cells
     - 49,747
     - 33,367
   * - router violations
     - 8,701
     - 0 in one call
   * - sign-off setup, hold
     - -60.2 ps, +7 ps
     - +39.8 ps, +3.8 ps
   * - static IR drop
     - 86% (failed)
     - passed
   * - DRC, LVS
     - 9 of 12 rule items failed, 108 shorts
     - passed, passed
   * - SLVT share, routed
     - not measured
     - 0.8% (261 of 33,367)

Not done
--------

- The congestion map of the top before the partitions' pin change was never written, and its layout is
  gone; runs/pictures/kvq_top_congestion.png is this pass's routed top.

Second whole run of the top
---------------------------

With the crossing bound moved (03d8865), the top was laid out again from placement (33,367 cells, 261 SLVT,
worst setup +38.7 ps in the flow and one detailed route call with 0 violations, the figures of run F) and
signed off whole with `--record`:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   OPEN  levels       0 of 2 items passed
   figures: setup_slack_ns=0.039763 hold_slack_ns=0.003828 excepted_endpoints=18 power_mw=150.32
   SIGNOFF OPEN kvq_top (not signed off): 28 passed; open: levels

Every other check passed again. The power figure is not the macro's: the top counts each partition with its
own run's power, and control's report had been cleared by its whole run, which we stopped to leave the top
its run. The first run's 183.4 mW (lane 35.9 mW, control 26.7 mW and the top's own 13.1 mW) stays in
runs/signoff.csv.

The lane's whole run on the changed testbench passed every check but its record, power 34.3 mW against the
recorded 35.9 mW, since the bench's new cases change its activity. Run again with `--record`, it gave
SIGNOFF PASS (28 passed) and recorded 34.3 mW. Control's whole run was not finished, and must run again
with `--record` before the top's levels check can pass.

ECOs
----

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - control
   * - cells added, removed, moved (`make eco-count-LEVEL`)
     - 75, 0, 4 (137 resized by the stage's repair)
     - 129, 0, 24 (98 resized)
   * - router violations
     - 0
     - 0
   * - sign-off slack and electrical (copies of the ECO configurations)
     - pass, setup +29.4 ps, hold +8.3 ps
     - pass, setup +18.9 ps, hold +3.1 ps
   * - equivalence with the patched RTL
     - EQUIVALENT directly, and by the chain through the patched synthesis
     - undecided (exit 2), directly and in the chain's second step

Control's proof is undecided for a cause in the ECO, not in the checker. A register-by-register comparison
of the ECO netlist with the patched synthesis traced it to entry 28: the ECO's net search, which matches
nets by their values in a random simulation, took `page_select[28]` for `commit_select[28]`. The two differ
only when a failed page goes first, which the search's patterns hardly reach. By our reading of the RTL
the difference cannot show after reset, but a proof without reset cannot pass, and the comparison also
names cones at entries 21 and 29 and `compare_hit`, not yet explained. The net search needs patterns that
reach those cases, and the ECO must be run again.

The macro with both ECO partitions was built outside build/ and passed lock, design, bench, slack (setup
+39.8 ps, hold +3.8 ps) and electrical on a copy of kvq_top_eco. Control's part of it is the unproved ECO.

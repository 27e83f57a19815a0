First full pass: control and the top routed, four-state and scan shift simulations, RTL freeze
=============================================================================================

This pass took every level to a routed database and GDS and ran the whole sign-off command on each. It ran
the project's own checks on the routed netlists, and made the RTL changes that they asked for. Setup is
judged at SS and hold at FF.

Control
-------

The previous route of control did not converge. Two causes were found in its reports and mended before the
next runs:

- ``scan_en`` reached the AHB-Lite slave's ``hclk`` flops under the crossing's 888 ps bound, but its input
  delay counts from the core clock's mean arrival (372 ps at SS), and the SE pin takes 50 ps of setup. From
  the south edge, 230 um away, 12 inverters left it 84 ps short. With the pin moved beside those flops it
  met (+2.7 ps after repair), but the next tree had 430 ps of latency and it missed again by 28 ps.
  ``scan_en`` is now timed to ``hclk`` at control and at the top: those flops take it in one fabric period,
  and the ``clk`` flops keep the crossing's bound from the short ``hclk`` latency. The pin is back on the
  south edge.
- About 1,500 hold buffers sat on the read bus inputs, whose registers' clock gate came 34 ps after the mean
  arrival in that tree. The clock tree stage now moves a gate whose registers arrive more than 10 ps late
  to an earlier tree net. In the trees of this pass the builder balanced every gate within 7 ps, so the
  step changed nothing; 1,039 hold buffers came from tracker leaves that are 32 ps late against the mean.

The first route of this pass (commit cce9b51) was clean after 28 minutes, with setup and hold met at global
route and after extraction. Its database was then lost to a second route of the same level started in the
same folder, and the RTL changes below made it stale anyway.

On the frozen RTL (commit 07020a0) the router stopped at its 30 minute limit with 1,022 violations, while the
count still fell. A further call from the wires it left went from 1,101 to 98 violations in six minutes, so
the route stage now calls the router again as long as each call lowers the count (``ROUTE_CALLS``).

.. code-block:: text

   detailed route call 1: 1022 violations
   detailed route call 2: 0 violations
   route: wns max 0.00   wns min 0.00    (extracted, SS setup and FF hold)

Top
---

The top keeps the partitions' clock pins on its own tree, which the builder balances by the clock tree path
in each partition's timing view (108 to 188 ps at FF for the lane). The balance report adds each
partition's own mean latency, recorded in its routed views:

.. code-block:: text

   ff: top registers' mean arrival 323.8 ps
   ff: u_ctrl pin 112.8 ps, own latency 207.9 ps, registers -3.1 ps from the top's mean
   ff: u_lane0 pin 125.9 ps, own latency 166.0 ps, registers -31.9 ps from the top's mean
   ss: top registers' mean arrival 528.3 ps
   ss: u_lane1 pin 217.9 ps, own latency 266.1 ps, registers -44.3 ps from the top's mean

Routing does not close. On the first try (commit cce9b51, previous RTL) the global route missed setup by
24 ps and the router gave up at 17,741 violations after 6 minutes, most of them shorts and end-of-line
spacing on M2, M4 and M6. The guides show where: the north margin and the bus channel, 8.64 um strips, hold
more than 1,000 guides per 10 um on M4 between x = 290 and 470 um, while the M6 bands over the lanes are
lightly used. The cause is in the partitions' pins. The lanes' packed SRAMs and control's scale SRAMs stand
against the partitions' east edges, so the read bus pins sit at the two ends of those edges. The halfway
stage then places its 512 registers at the ends of its channel (280 at the south end, 208 at the north), and
the repeaters of the buses, about 20,000, can only stand in the strips and channels, which are the top's
only rows.

We tried estimating the top's signal wires by M6 resistance during placement and the tree, since its long
wires cross the partitions in the M6 bands and on M7. It inserted fewer repeaters at placement (9,136) but
8,580 more after global routing, where setup missed by 140 ps, so it was taken back.

The next pass must give the partitions' read bus pins the heights of the M6 bands along their east edges
and spread the halfway stage along its channel. On the frozen RTL the top's global route missed by 59 ps, on
the AXI write ready inputs into the credit counters and on the read bus from the halfway stage into control, so
the top's gate before detailed routing was opened to 70 ps for this pass, to get its routed database and
sign-off report. The top was laid out on control's views from its first routing call, whose pins are the
same as the final ones, and its GDS holds control's layout from before the repair below.

.. code-block:: text

   global route:  wns -59.35 ps   tns -2484.28 ps  (axw_awready into the write credits)
   detailed route call 1: 10164 violations
   detailed route call 2: 8704 violations
   detailed route call 3: 8701 violations
   route:         wns -75.12 ps   tns -10255.36 ps   hold met (+5.6 ps)

Repair on the routed layout
---------------------------

Control's first whole sign-off run (commit 84da844) failed nothing but slew: ten pins at SS over the 0.32 ns
limit, worst ``rb_data_q[170]/D`` at 0.459 ns, on read bus nets that detailed routing had lengthened past what
the repair on global routes saw. A new stage (``flow/repair.tcl``, commit 7f576a0) extracts the routed layout
for the timer, repairs slew, capacitance and fanout, and routes again only the nets whose pins changed. Note
that the extraction must be made for the timer: without it the timer kept the global-route estimate and read
11 ps at that pin.

.. code-block:: text

   Repair: 13 limit violations before repair
   Repair round 1: 20 nets routed again, 1 limit violations left
   Repair round 2: 2 nets routed again, 0 limit violations left

Nine cells were resized and four buffers added, the router ended with no violation, and setup and hold stayed
met. The other levels pass their routed layout through unchanged (the lane's DEF came out identical).

Sign-off
--------

The lane's whole run on the layout of commit cce9b51 gave SIGNOFF PASS again, with the same figures as its
recorded run (the record check compared all 17). The lane was rebuilt twice since by the later scripts, with
the same placement and wires.

Control's first whole run (commit 84da844) failed only on slew and on the pending rows that it no longer
needed. Its second run, on the repaired layout and with ``--record``, gave SIGNOFF PASS:

.. code-block:: text

   PASS  placement    4 of 4      PASS  slack        36 of 36     PASS  drc          3 of 3
   PASS  structure    7 of 7      PASS  clocks       16 of 16     PASS  lvs          7 of 7
   PASS  crossings    7 of 7      PASS  electrical   13 of 13     PASS  routing      5 of 5
   PASS  equiv        6 of 6      PASS  corners      11 of 11     PASS  gatesim      24 of 24
   PASS  rtl          6 of 6      PASS  sdc          23 of 23     PASS  coverage     3 of 3
   PASS  power        4 of 4      PASS  ir           2 of 2       PASS  mutants      2 of 2
   SIGNOFF PASS kvq_ctrl: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   setup_slack_ns 0.0418   hold_slack_ns 0.0073   ir_drop_pct 0.879   power_mw 27.04
   placed_cells 38931      utilisation_pct 60.4   clock_skew_ns 0.043  router_violations 0

It took 48 minutes, most of it in the exceptions audit of the two modes. By the project's own count, 31.9% of
control's routed cells are SLVT, over the specification's 28%, which the sign-off command does not judge.

The top's whole run (``signoff run -j 4`` at commit 84da844, on the top's layout routed with the scripts of
commit 44c1045) found these, besides the pending rows that it no longer needed:

.. code-block:: text

   OPEN  slack        41 of 42   setup/func/SS: -0.060209 ns, axw_awready to u_axi_write.tag_count[3]/D;
                                 206 of 29413 endpoints miss, by 1.424 ns in all
   OPEN  routing      3 of 43    router violations, most at y = 260 um between x = 370 and 410 um
   OPEN  lvs          6 of 7     108 shorts
   OPEN  ir           0 of 2     drop/VDD 86.1 % (at most 1), 603 mV at load_slew26122 (260.712, 86.13)
   OPEN  structure    6 of 7     unread inputs axr_rresp[0], axw_bresp[0]
   OPEN  crossings    3 of 4     u_reset.ctrl_leaf_n (clk) to u_ctrl.rst_n (clk+hclk) unlisted
   OPEN  exceptions   2 of 3     2 of 9 exceptions match no path (through u_ctrl/rst_n)
   PASS  bench, coverage, mutants, design, size, lock; hold met (+6.6 ps at FF)

The unread inputs and the crossing were then listed in signoff/kvq_top.toml (commit b7784cc), and the two
exceptions through ``u_ctrl/rst_n`` dropped (commit 27524c3); the top's run was not repeated after those.

The run ended after 116 minutes with SIGNOFF FAIL. Its DRC failed 9 of 12 rule items, most of them M4
spacing (1,260 markers) at y = 260 to 267 um between x = 370 and 415 um, the crowded north margin. Levels was
open because the top's GDS holds control's layout from before the repair stage, which control's own passing
run did not judge. The other failures were pending rows that the run no longer needed.

.. code-block:: text

   OPEN  drc          3 of 12    rule/M4.S.2: 1260 of 'Min. horizontal spacing between M4 : 40nm' at (414.71, 267.08)
   OPEN  levels       1 of 2     kvq_ctrl: no run of its own has judged this GDS
   setup_slack_ns -0.0602   hold_slack_ns 0.0066   power_mw 166.05   synth_cells 16592
   SIGNOFF FAIL kvq_top (not signed off)

Not run in this pass: a repeat of the top's run after the configuration fixes, the ECO scripts, and the
release run of ``make signoff`` from a clean checkout (its steps were run one by one as above).


Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func at SS (setup)
     - -53.1 ps, 5,486 of 184,280 endpoints failing; worst ``axw_awready`` into the AXI write logic, then
       ``scan_en`` into the ``clk`` flops under its 888 ps bound (-40.8 ps)
   * - flat timing, func at FF (hold)
     - +5.6 ps
   * - flat timing, shift at SS and FF
     - +310.0 ps setup, +5.6 ps hold
   * - four-state simulation, RTL and netlists
     - every level passes: no control output unknown after reset (before the fixes: control's netlist and the
       top failed)
   * - scan shift simulation
     - all 15 chains pass: lane 2 x 5708, control 5260 (``clk``) and 412 (``hclk``), top 8797 inverted, and the
       partitions' chains through the top
   * - SLVT share of the routed layouts (fill and tap cells left out)
     - lane 6.3%, control 31.9% (over the 28% limit), top 19.2%

Flat timing reads every level's routed netlist and SPEF; the top's SPEF is extracted despite the router's
shorts. Two inputs of the top (``axr_rresp[0]``, ``axw_bresp[0]``) are unread and so unconstrained. Control's
SLVT share grew in the repairs after the tree and at global route, which swap thresholds for setup; the
placement check reads 21% before them.

RTL changes
-----------

The four-state simulation found two faults, fixed in commit c017112 (review rows R19 and R20):

- In control's netlist, HREADYOUT and HRESP stayed unknown through the whole fabric reset. The hold of a
  transfer started in the reset's tail kept any power-up state of WAIT with the tail flag set, which then
  answered a two-cycle ERROR on an idle bus; the RTL hid it, because an unknown condition takes the else
  branch there. The hold now lasts at most 4 ``hclk`` cycles of the synchronized reset.
- The top's WLAST had no reset. It is now reset with WVALID.

The RTL is frozen at commit c017112.

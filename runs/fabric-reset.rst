Fabric reset: the torn edge in control's descriptor FIFO, and every revision laid out again
===========================================================================================

The fault (doc/design_review.rst, R21): the synchronized fabric reset asserts into control's fabric half at
any time with respect to ``hclk``, and the descriptor FIFO's slot and write pointer were separate flops,
each loaded only out of reset. An edge that the reset cut could advance the pointer and keep the slot, and
the core half then drained the descriptor pushed four pushes earlier. The mend (7219bfb) writes the slot on
every push at the place that the Gray write pointer gives and drops the pointer's binary copy, so the one
pointer bit that a push changes decides it alone. Everything here ran on this machine at the default thread
counts (layout 4, routing 8, tools 4); the whole sign-off runs with ``make signoff-LEVEL
SIGNOFF_ARGS=--record`` one at a time.

The fix that was not taken
--------------------------

Retiming the fabric reset's assertion with an ``hclk`` register after the synchronizer (the core reset's
pattern) was simulated first, in a scratch copy of ``kvq_reset_tree`` with nothing else changed. The bench's
``fabric_reset`` run then failed: ``BENCH FAIL: register 008 reads 00000a5a, expected 00000602``. That is the
case where ``hrst_n`` falls 1 ns before the edge that would raise a write's crossing request; with the
assertion retimed the request rises at that edge and the write reaches the core, which the bench forbids.
The mend keeps the asynchronous assertion and makes no surviving state depend on more than one flop.

Tests
-----

- The twelve bench runs of designs/kvq_top.json passed on the mended RTL in the project's simulator
  (scratch run, 7219bfb); ``make bench-kvq_ctrl`` (lock, design, bench, mutants, coverage) passed at 5c0de12.
- ``make fabric-tear-bench`` (4071331): ``fabric-tear-bench: 6 pushes cut by hrst_n, 3 of them with the write
  pointer a cycle late``. ``make fabric-tear-bench-test``: the RTL before the mend stops with ``BENCH FAIL:
  read at 10203bc000 of page 8101de, which is not in flight (state PAGE_COMMITTED)``.

Layouts
-------

Every layout below is built by ``make`` from commit 15772b7 (control's and the ECO and metal-only stages' inputs
are those of 5c0de12); the lanes' inputs did not change, and their
routed DEF, netlist and GDS (base and ECO) equal release 1.2's hashes in runs/layouts-1.2.sha256.

Attempt 1 (7219bfb to 3c923e4, scratch). Control and the top laid out anew. Control passed its route gate
(-38.0 ps at global route, limit 40) and its routed timing; the ECO stage first stopped, since synthesis had
folded entry 4's ``commit_select`` into the OA33 of its count block (mended in 36e064f: 144 cells added, 6
moved), and the metal-only stage stopped on read data bit 1's select, now an inverter after an OA332, then on
nets wired on M5 (mended in 436d033: 0 cells, masks M2 to M4 and V1 to V3). Flat timing missed by -14.40 ps
on control's ``mx_req[2]`` into lane 2 and by -4.96 ps on ``axr_arready`` into the read manager's hold-off
counter. Control's view gave 733 ps from its clock pin to ``mx_req[2]`` against 515 for ``mx_req[0]``: the
request register stood 470 ps of wire and gates (a weak INVx1 on a 10 fF wire among them) from its pin, which
the budget of 220 ps allowed. The derivative's control missed its route gate (-59.4 ps, the scale engine's
``maxima_count`` to ``select_old``).

Attempt 2 (scratch). The requests held to 380 ps in every layout stage of control: placement moved as a
whole, global route came in -50.5 ps short on the scale engine, the ECO added 183 cells (over 150; 68 of them
repair buffers behind an edit 164.7 ps short), and flat timing missed by -3.43 ps on ``axw_wready``.

Attempt 3 (scratch). The sign-off constraints restored, and the requests held to 380 ps only in a new round of
setup repair on the routed layout (flow/repair.tcl): control's first layout came back, the ECO added 144
cells again, and flat timing missed by -6.51 ps, on the same path: the request's path had slack at 380 ps,
and lane 2's capturing register took its clock 85 ps before the request register's in this top.

Attempt 4 (5c0de12). The routed round holds the requests to 440 ps (constraints/kvq_ctrl.routed.sdc): control
-98.5 ps before the round, -5.6 ps after it at 440 ps (12 nets routed again), met at its own budgets; the top's
round (margin 10 ps) took it from +2.9 to +14.2 ps in the flow's timing. Its whole run failed on port skew
alone (below), and the top was laid out again with the early leaves' lead kept to 20 ps (15772b7): its round
took it from +0.2 to +15.0 ps (16 nets). The derivative's top took the routed layout's electrical repair in
the same commit.

.. list-table::
   :header-rows: 1

   * - level
     - synthesis: cells, flops
     - change
     - flat timing, func: SS setup, FF hold (ps)
   * - ``kvq_ctrl``
     - 31,082, 5,669 (release 1.2: 31,111, 5,672)
     - new layout
     - base +2.85, +8.49
   * - ``kvq_top`` (own logic)
     - 16,601, 8,801
     - new layout
     -
   * - ``kvq_ctrl_eco``
     -
     - ECO stage on the new base: 144 added, 0 removed, 32 resized, 2 moved (limits 150, 500); proved
       against the patched RTL
     - ECO revision +5.54, +8.75
   * - ``kvq_lane_eco``
     -
     - ECO stage on the unchanged lane: 80 added, 2 moved, as in release 1.2
     -
   * - ``kvq_ctrl_metal``
     -
     - metal-only stage on the new ECO control: 0 added, removed or moved; masks M2, M3, M4, V1, V2, V3
       remade; proved against the third revision's RTL
     - third revision +5.54, +8.75
   * - ``kvq16_ctrl``, ``kvq16_top``
     - 31,184, 5,669; 22,917, 12,920
     - new layouts (control's routed round: -42.6 to -31.7 ps at 440 ps)
     - derivative +13.07, +8.62 (first pass: -41.82)

Scan shift passed on every chain of the base, ECO and third revisions and of the derivative; four-state
simulation of the RTL and of every level's netlist, the routed layout checks and the spare checks passed on
the three revisions (``make scan-shift fourstate ... check-routed-spares-LEVEL`` with ``REVISION=eco`` and
``REVISION=metal``).

Sign-off
--------

Whole runs, one at a time, with ``--record`` (runs/signoff.csv holds their figures), but for the base lane's,
whose figures equal the rows already recorded. The lanes' runs read
layouts equal to release 1.2's. Attempt 4's top first failed on port skew alone (45.7 ps against 44.4, 31 of
1,564 port registers: the read bus register's early leaves gained 16 ps from the tree's estimate); with
their lead kept to 20 ps (15772b7) the top was laid out again, and that is the top below. Control's ECO
level first failed on frozen alone: its exceptions still named release 1.2's moved cells (ab8e748).

.. list-table::
   :header-rows: 1

   * - level
     - verdict (last line of the run)
     - setup, hold (ps)
     - power (mW)
   * - ``kvq_lane``
     - ``SIGNOFF PASS kvq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
     - +40.4, +6.9
     - 33.94
   * - ``kvq_ctrl``
     - ``SIGNOFF PASS kvq_ctrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``
     - +15.3, +10.1
     - 26.18
   * - ``kvq_top`` (5c0de12's top)
     - ``SIGNOFF FAIL kvq_top (not signed off): 28 passed; failed: clocks``
     - +23.9, +8.4
     - 174.34
   * - ``kvq_top`` (15772b7)
     - ``SIGNOFF PASS kvq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``; port
       skew 31.0 ps, IR drop 0.93%
     - +21.4, +8.3
     - 174.43
   * - ``kvq_lane_eco``
     - ``SIGNOFF PASS kvq_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
     - +29.4, +7.4
     - 34.03
   * - ``kvq_ctrl_eco`` (5c0de12)
     - ``SIGNOFF FAIL kvq_ctrl_eco (not signed off): 28 passed; failed: frozen``
     - +18.3, +10.1
     - 26.19
   * - ``kvq_ctrl_metal``
     - ``SIGNOFF PASS kvq_ctrl_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
     - +18.3, +10.1
     - 26.19
   * - ``kvq_ctrl_eco`` (ab8e748)
     - ``SIGNOFF PASS kvq_ctrl_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
     - +18.3, +10.1
     - 26.19
   * - ``kvq_top_eco`` (ab8e748)
     - ``SIGNOFF PASS kvq_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record``
     - +21.4, +8.3
     - 174.78
   * - ``kvq_top_metal`` (db21639)
     - ``SIGNOFF PASS kvq_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record``
     - +21.4, +8.3
     - 174.79

Cell accounts of the new layouts (``make cell-account-LEVEL``): the top has 27,267 cells, 1,056 of them
spares and 1,774 hold buffers (953 at the tree, 821 at global route), within release 1.1's bounds of 26,807
cells without spares and 2,186 hold buffers; control has 1,537 hold buffers.

The derivative's lane and control signed off whole on these layouts (e78fd14): ``SIGNOFF PASS kvq16_lane: 27
passed`` (+28.4, +8.0 ps, 35.93 mW) and ``SIGNOFF PASS kvq16_ctrl: 27 passed`` (+30.7, +10.1 ps, 26.65 mW).
Its top had no whole run. ``signoff run signoff/kvq16_top.toml --only
slack,electrical`` on the top of 5c0de12 passed slack (+18.7, +9.7 ps) and failed electrical (4 pins, worst
``u_axi_write.in_data[253]`` at 0.3355 ns against 0.32); on the top of 15772b7, with the routed layout's
electrical repair on, both passed (+18.6, +9.7 ps). The same run of kvq16_ctrl passed (+30.7, +10.1 ps).

Pictures: runs/pictures/kvq_top_route_fabric.png (the top of 15772b7), runs/pictures/kvq_ctrl_route_fabric.png
(control of attempt 4), runs/pictures/kvq_ctrl_metal_islands_fabric.png (the islands that the third revision took from).

Route 5: release 1.1, hold cells at their causes
==============================================

This pass took the layouts of release 1.0 (commit 9c41575) towards release 1.1: the hold cells that the
tree stage and the global route added, the routed cell count, control's hold at sign-off, and spare islands.
Every run started from the levels' placements of the commit named; the cell counts are those of
`make cell-account-LEVEL` (runs/cell-account/), the slacks those of `signoff run --only slack` on the run's
layout unless the row says otherwise. Thread counts were the defaults (4 for placement and the tree, 8 for
routing) unless the row names others.

Causes
------

Tracing every hold cell of release 1.0 to the register pin it protects (a scratch script over the routed
DEF, not committed) gave:

.. list-table::
   :header-rows: 1

   * - level
     - hold cells
     - on scan inputs
     - on the read bus register's data inputs
   * - top
     - 8,747
     - 5,019 at the write gather's word registers, about 300 elsewhere
     - 2,963 at ``u_axi_read.bus_data``
   * - lane
     - 5,687
     - about 3,400 (``u_scale.g_gain``, ``u_stage.g_slot``, ``u_maxima``, ``u_requant``)
     - 1,949 at ``beat_data``
   * - control
     - 1,811
     - about 800
     - 472 at ``rb_data_q``

- Scan inputs: the chains were stitched by location after the first global placement, before the tree.
  Neighbours in a chain then hang on branches that part near the root, and with 5% derates on each
  side of the split (early launch, late capture) a shift path needed 20 to 30 ps more than the skew
  alone. At the top the write gather's 5,120 word registers lie bit by bit beside those of the other words
  and gathers, each word behind its own gate, so almost every link crossed two far branches.
- Read bus inputs: the minimum input delay of 0 counts from the reference register's early arrival and
  the capture from the register's late one, with no common path credited between them (about 30 ps at FF
  on a 300 ps tree), plus 8 ps of uncertainty, the library's hold and the flow's 20 ps port margin: six or
  seven BUFx4 a bit at the top.
- Each BUFx4 gave about 16 ps at FF; the kit's HB delay cells, barred with every other *xp* size, give more
  for the same area.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - tree-stage trials (top, lane)
     - from release 1.0's placements, the tree stage alone: delay cells for hold repair, chains stitched
       again in tree order after the tree, both
     - hold cells at the tree stage, top: 5,058 in 1.0, 3,744 with delay cells, 2,098 with the new order,
       1,042 with both; lane: 3,532, 2,872, 1,089, 435
   * - A
     - both on every level, the order a walk of the tree; control's port hold margin 10 ps
     - lane 32,273 routed cells, 1,325 hold cells (36,593 and 5,687 in 1.0); the lane's chain wire grew
       from 19 to 85 mm (half-perimeter of the scan nets 48 to 85 mm); control's global route overflowed
       (one gcell edge, GRT-0116)
   * - B
     - the order by tree branch, branches in a serpentine through their centres
     - lane chain wire 48 mm; control 36,821 cells, 1,033 hold cells; the top missed setup by 151 ps at
       global route on control's ``mx_req[3]`` into lane 3: the view's clock-to-output arc rose from 634 to
       737 ps where a long scan link loaded that output register (QN 15.4 fF, 158 ps); in the lane's views
       outputs rose by up to 48 ps (``mx_data[8]``)
   * - C
     - partitions keep the chains of placement (reorder at the top only)
     - lane 36,108 cells, 5,202 hold cells; lane setup at sign-off +30.5 ps on ``sample_2`` into
       ``scaled_3``, whose gates' branches stood 50 ps apart
   * - D
     - the lane's late gates fed earlier (GATE_LATE_LIMIT 10, as in control)
     - lane setup +39.2 ps, hold +8.8 ps at sign-off (slack only)
   * - E, F
     - control with delay cells and 10 ps, then 4 ps of port hold margin
     - detailed routing began with 52,000 violations (15,000 in 1.0) and was stopped after 15 minutes at
       700. Copies with no margin (15,500) and with no delay cells (17,100) began normally: the
       incremental global route after the repair had cleared its overflow round the new cells instead of
       falling back to a full route, as it had in 1.0
   * - G
     - control's read bus gate aimed 8 ps ahead of the mean (a buffer of its own on its leaf's feed gave
       4.4 ps)
     - hold at sign-off +3.8 ps, on the same read bus input: the flow's hold repair still stops at its own
       margin, so a clock moved earlier only saves cells; 1,819 hold cells. Taken back
   * - H
     - a full global route after the repair on global routes
     - control routed clean in one call again (16,000 first violations)
   * - I
     - control with 4 ps of port hold margin
     - sign-off hold -1.4 ps on four scan inputs (``u_tracker`` into ``rb_data_q`` SI), which the flow's
       extraction on the routed layout read at -6.0 ps and nothing repaired; top 2,790 hold cells (1,943 on
       the read bus register)
   * - J
     - hold repair to 5 ps on the extracted routed layout; the read bus register of the top on leaves of its
       own, one or two levels up the tree, up to 30 ps ahead at FF and within 38 ps at SS
     - control 2,089 hold cells (612 from the routed repair); top 1,694 hold cells, 25,897 cells
   * - K
     - spare islands (flow/islands.tcl) at every level, the top's rows every 51.6 um; control without
       port margin
     - lane 35,622 cells with 419 spares and 4,418 hold cells, sign-off setup +40.4 ps, hold +6.9 ps;
       control 37,959 cells, 1,535 hold cells, setup +26.8 ps, hold +3.7 ps on ``rb_data[444]``; top
       26,693 cells with 1,056 spares and 1,361 hold cells
   * - L
     - control's routed hold repair keeps the inputs 6 ps further (``ROUTED_PORT_HOLD_MARGIN``)
     - control 37,977 cells, 1,553 hold cells; sign-off setup +26.9 ps, hold +9.1 ps

The lane's ECO on run K's base
------------------------------

``make eco-kvq_lane`` stopped in flow/eco_lane.tcl: setup repair on this base reads
``residual_read[4][5]`` ahead of its gating cell (``remap3344``, an OAI21 on the gating's own inputs), and the
net search finds no net for ``residual_read[4][6]``, which synthesis folded into the AO32 that makes
``addend[4][6]``. Two stand-ins for the bit above were tried: the gated ``addend[4][6]``, and an AND3 of the
AO32's A term. With either, the ECO placed 76 cells, moved 2 and routed, and the proof against the patched
RTL was refuted at the same point (``g_packed[0].u_buffer.u_macro.wd_in[57]`` at frame 690), so the
difference lies elsewhere than that multiplexer and was not found in this pass. The routed base itself
proves equal to the base RTL with the same job (``equiv-placed-kvq_lane`` on build/kvq_lane/final.v).
Neither stand-in was kept; the ECO revision stays open (signoff/pending).

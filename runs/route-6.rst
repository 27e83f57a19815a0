Route 6: release 1.1, the top's port skew and setup, and both ECOs on the 1.1 bases
===================================================================================

This pass started from commit f60637c (the layouts of route 5, run L for the partitions, and the top
of c3b96a2 with the mended scan reorder). The partitions' layouts did not change in it: rebuilt after
the flow changes below, ``build/kvq_lane/final.odb`` and ``build/kvq_ctrl/final.odb`` came out byte for
byte as before. Cell counts are those of ``make cell-account-kvq_top``; slacks and clock spreads those of
``signoff run signoff/kvq_top.toml --only slack,clocks,electrical`` on the run's layout (SS setup, FF
hold, the spread of the clock arrivals at the SS corner about their mean), unless the row names a whole
run. Thread counts were the defaults. Runs N and O ran settings that were not committed (on 0f35c34);
run P's are those of 359533a.

The top
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - M
     - none: whole run with ``--record`` of the top of c3b96a2 (early leaves for ``u_axi_read.bus_data``
       within 38 ps at the tree stage)
     - SIGNOFF FAIL on ``clocks`` alone: ``port_skew/func/SS/clk`` 45.7 ps against the limit of 44.4 (5%
       of the period), 36 registers over, all of them ``u_axi_read.bus_data[0..46]`` on
       ``clkbuf_early_0``, whose lead the tree stage had estimated at 34.8 ps; setup +23.5 ps, limited by
       ``axr_arready`` through its input buffer, which hold repair had made a delay cell (HB1xp67);
       hold +10.2 ps; power 174.67 mW. Its figures were not kept in runs/signoff.csv
   * - N
     - early leaves within 30 ps at the tree stage, each group trying four buffer strengths on each feed
       (``EARLY_BUFFERS``); the input buffers of the AXI handshakes kept out of hold repair
       (``HOLD_KEPT_PORTS``, a set of dont_touch cells around hold repair in flow/corners.tcl, taken
       out again in the commit after the release run since no level kept it)
     - port registers within 34.5 ps of the mean (clocks passed); setup +10.1 ps, limited by
       ``u_ctrl/mx_req[3]`` to ``u_lane3`` (ten inverters across the die, and the lane's clock pin 47 ps
       ahead of control's), then +18.5 ps on ``axr_arready``, where hold repair now put two buffers on
       the handshake's shared logic ahead of its 43 loads; hold +9.0 ps; 1,702 hold cells (922 tree,
       780 global route); 26,963 cells
   * - O
     - as N, and early leaves for the registers that capture the AXI handshakes (addresses, valids, tags,
       credits)
     - setup +13.6 ps (``u_ctrl`` to ``u_lane3`` again, then the handshakes into the now early
       registers); 1,539 hold cells; ``u_axi_read.bus_data[509]`` 44.66 ps ahead of the mean, over the
       port skew limit, so not kept
   * - P
     - as N without ``HOLD_KEPT_PORTS`` (the early leaves of N alone)
     - setup +18.3 ps (``axr_rvalid`` to ``u_axi_read.tag_count[5]``, then the other handshakes); hold
       +10.5 ps; port registers within 34.9 ps of the mean; 1,688 hold cells (921 tree, 767 global
       route); 26,979 cells, 25,923 spares aside. Kept: the layout of commit 359533a

The weaker buffers did not trim a feed's lead by a steady amount: at the tree stage the estimate moved
by a few ps either way between strengths (cts_early.rpt of each run), so the limit of 30 ps, not the
strength, keeps the routed lead under the port skew limit.

The top's setup target, at least +34.8 ps (release 1.0's +39.8 less 5), is missed in all four runs. What
limits it: the AXI handshake inputs (``axr_arready``, ``axr_rvalid``, ``axw_awready``, ``axw_wready``,
``axw_bvalid``) reach registers both through short paths, whose hold the flow repairs with its port hold
margin of 20 ps, and through long paths into the dispatch and the tag counters; the hold cells land on
the shared logic (run M: the input buffer itself; run N: after the first gate), and cost 50 to 60 ps on
the long paths. Early leaves for the short paths' registers (run O) moved the loss onto the paths into
those registers. The inter-partition ``mx_req`` path, which route 5's top did not show near the worst,
came to +10 to +14 ps in runs N and O.

The lane's ECO
--------------

On this base the lane's ECO stage first stopped (route 5), and two stand-ins for the missing
``residual_read[4][6]`` net gave ECO netlists that the proof against the patched RTL refuted. A
register-by-register proof job, run by hand in a scratch folder (tools/README.rst, Equivalence), then
named the cause: ``remap3343``, an AOI21 that setup repair had built on the two A nets of
the gate making ``addend[4][0]``, read the unshifted residual, and 116 points of channel 4 differed. The
ECO script (flow/eco_lane.tcl) now rebuilds each residual bit that has no net from its addend's gate (an
AND of that gate's A nets), and moves the A pins of any other gate on those nets to the multiplexer;
any other reader of them stops the script. The ECO then added 80 cells (7 spares used), moved 2, and
``make equiv-eco-kvq_lane`` proved it equal to the patched RTL. A random simulation of every register
input over 2,048 register states (a scratch script, not committed) had found no difference in the
refuted netlist: the term read by ``remap3343`` mattered in few states.

Control's ECO on its 1.1 base added 128 cells, used no spare, moved 10 cells, and was proved equal to
the patched RTL (``make equiv-eco-kvq_ctrl``).

First routed partitions and the lane's whole sign-off
=====================================================

We took ``kvq_lane`` and ``kvq_ctrl`` from placement through the clock tree, routing and GDS with
``make cts-LEVEL route-LEVEL gds-LEVEL views-LEVEL`` (commit 4fdd04d), and ran the whole sign-off command on
the lane. Setup is judged at SS and hold at FF.

Lane
----

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - overflow
     - router violations
     - wall time
   * - clock tree
     - +37.8
     - +7.8
     -
     -
     - 36 s
   * - global route, after repair
     - +33.3
     - +10.0
     - 0
     -
     - 14 s
   * - detailed route, extracted
     - +36.0
     - +6.9
     -
     - 0
     - 41 s

The tree has 561 BUFx12 buffers on M5, 275 to 292 ps of latency and 17 ps of skew; the SRAM clock pins are
hung 50 to 56 ps ahead of the register leaves at FF. Hold repair added 2,928 buffers at the tree and about
1,700 after global route. The tightest global-route cell is at 116% of its capacity, with 2.8% of the cells
over 100%, and detailed routing ends clean.

The first whole sign-off run failed on two items: hold -3.8 ps at FF on six ``rb_data`` to ``beat_data``
paths, and 24 ports without a buffer. The sign-off command picks each corner's reference register for the
port budgets on its own, and its pick clocked up to 10 ps earlier than the flow's two-corner session, with
another 6 to 9 ps taken by extraction. Every port now gets a BUFx4 next to its pin, and input hold is
repaired with 20 ps in hand (``PORT_HOLD_MARGIN``). The second run failed nothing but the pending rows that
it no longer needed and the missing record:

.. code-block:: text

   setup_slack_ns 0.046669    hold_slack_ns 0.006656     router_violations 0
   ir_drop_pct 0.534          power_mw 35.73             clock_skew_ns 0.0355
   placed_cells 35167         utilisation_pct 61.59      synth_cells 27843

Control
-------

Control's first route, on the placement before its per-port ready flops and without port buffers, was
clean: no router violation after 712 s, extracted setup +40 ps on ``clk`` and +48 ps on the bounded
``scan_en`` paths, hold +10.3 ps. After the re-placement, 827 port buffers and about 2,000 hold buffers, the
global route reads 16% of its cells over capacity, 123% at worst, in the 30 um channel beside the scale-SRAM
column, where cell density reaches about 70%. Detailed routing still had 662 to 757 violations at its
seventh iteration and was stopped at 19 minutes, so control has no final layout from this round. The cause
is crowding in that channel; the next run gives it lower placement density or padding there. The
``scan_en`` bound into the ``hclk`` scan flops also missed by 17 to 84 ps at global route: its input delay
counts from the mean clock arrival (about 340 ps at SS) while the 888 ps bound ignores clock latency, so
most of the bound is spent before the pin. That constraint is to be revised with its reason.

Not run: control's and the top's whole sign-off, the top's clock tree and routing, flat timing.

Recorded run
------------

With the stale rows gone, ``signoff run signoff/kvq_lane.toml --record`` (commit 7d8094a, the layout of
4fdd04d) gave SIGNOFF PASS for the lane and wrote runs/signoff.csv. Excerpt of its summary:

.. code-block:: text

   PASS  placement    4 of 4      PASS  slack        36 of 36     PASS  drc          3 of 3
   PASS  structure    6 of 6      PASS  clocks       10 of 10     PASS  lvs          7 of 7
   PASS  crossings    2 of 2      PASS  electrical   13 of 13     PASS  routing      5 of 5
   PASS  equiv        6 of 6      PASS  corners      11 of 11     PASS  gatesim      24 of 24
   PASS  rtl          7 of 7      PASS  sdc          20 of 20     PASS  coverage     3 of 3
   PASS  power        3 of 3      PASS  ir           2 of 2       PASS  mutants      2 of 2
   N/A   antenna      the kit has no antenna rules
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kvq_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

   setup_slack_ns 0.0467   hold_slack_ns 0.0067   port_skew_ns 0.0189   clock_latency_ns 0.274
   clock_slew_ps 32.5      ir_drop_pct 0.534      power_mw 35.7         placed_cells 35167

The run took 29 minutes and about 7 GB, with the CI run beside it.

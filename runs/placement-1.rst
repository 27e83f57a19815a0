First placement of the partitions
=================================

We placed ``kvq_lane`` and ``kvq_ctrl`` at full size on their floorplans with ``make place-kvq_lane`` and
``make place-kvq_ctrl``: synthesis, floorplan, scan swap, global placement, scan stitching, repair and
detailed placement. Timing is at SS with the functional constraints, ideal clocks and placement parasitics.

Outlines
--------

Both partitions are 250.56 um tall, so that the die comes out near 2:1 with the four lanes in a row. At the
planned 180 um the lane at 16 channels a cycle was 121 um wide and the die 629 x 199 um (3.2:1). The
outlines are fixed in ``flow/settings``.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - cells
     - utilization (start)
     - SLVT
     - scan
   * - lane
     - 77.76 x 250.56
     - 31,562
     - 48.8% (47%)
     - 5.7%
     - 11,416 flops on 2 chains
   * - control
     - 67.392 x 250.56
     - 36,279
     - 45.5% (45%)
     - 21.1%
     - 5,666 flops on 2 chains (``clk``, ``hclk``)

Figures from ``scripts/check_floorplan.py`` on the placed DEF, at commit 1bee236.

Timing
------

The first placement on the new outline missed by 181 ps in the lane and by 498 ps in control.

.. code-block:: text

   kvq_lane  -181.23 u_maxima.report_word[4] -> u_maxima.g_array[1].g_group[4].stored[91]
   kvq_ctrl  -498.65 u_tracker.g_entry[3].u_entry.valid_q -> u_tracker.pt_dst_page[15]

- Lane: each maxima array's group select was decoded from the report state (``report_word``) through about
  150 ps of logic and a 61-load buffer tree, ahead of the read multiplexer, the 8-bit compare and the
  update. The select is now a registered one-hot (``report_reads``), equal to the old decode from reset on.
- Control: the commit pick ran from every entry's readiness through a 32-entry priority chain and the page
  multiplexer into the page-table register, and ``pt_ready`` reached every entry's state. The pick is now
  registered a cycle ahead and taken only while the entry is still ready, and an accepted commit frees its
  entry one cycle later.
- Both: placement ran ``repair_design`` alone, which leaves a slow path whose slews are within their
  limits. ``repair_timing -setup -setup_margin 10`` now follows it.

.. list-table::
   :header-rows: 1

   * - level
     - before (WNS, TNS)
     - after: worst setup slack
     - worst path after
     - worst hold slack
   * - lane
     - -181 ps, -237.7 ns
     - +63.9 ps
     - ``u_requant.sample_2`` to ``u_requant.scaled_3`` (the gain multiply)
     - -6.4 ps
   * - control
     - -499 ps, -365.3 ns
     - +47.2 ps
     - ``u_scale_engine.select_old`` to ``u_scale.product_a``
     - -10.0 ps

The hold misses are on input ports with a minimum input delay of 0 and ideal clocks (``rb_data`` into the
landing buffer, ``lk3_req_page`` into the tracker's capture register); they are left for the clock tree and
hold repair. Before ``repair_timing`` the lane still reads -145 ps on the maxima update and control about
-450 ps on the entry page registers' allocate decode (65 loads an entry): the closure rests on sizing, and
those are the next RTL changes if routing takes the margin. The twelve testbench runs pass on this RTL, and
the placed lane netlist is proved equal to the RTL.

Not run here: clock tree, routing, extraction and the sign-off command's timing on a routed layout.

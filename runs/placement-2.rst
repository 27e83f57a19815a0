Top placement at 2:1
====================

We placed ``kvq_top`` with ``make place-kvq_top`` on the partitions' placed abstracts (LEF, and Liberty at
SS, TT and FF, each written in a session of its own), at commit 6193a43 with control's per-port ready flops.
Timing is at SS with the functional constraints, ideal clocks and placement parasitics.

Floorplan
---------

The die is 535.68 x 267.84 um (2.00:1): the port buffer strip, control, lanes 0 to 3 with 10.368 um channels,
and the AXI strip on the east edge, with the bus channel along the south. The AXI strip is sized from the AXI
managers' logic and widened for the 2:1 outline, so it is about 105 um wide against the plan's 25 um, and its
west half holds only repeaters. A 1.79:1 outline with a narrower strip timed about as well (+31 ps) on less
area; we keep 2:1 as the specification asks.

The first trial, on 181 um partitions, missed by 336 ps: the top's own logic spread over the channels, the
north margin and the bus channel, control's ``rst_n`` was timed against ``hclk`` as an 8 ps edge pair, and
check_setup failed on the reset pins, which had no input delay. The fixes:

- each of the top's units is labelled by name and by connectivity, and guided during global placement: the
  AXI managers, gather buffers and dispatcher into the AXI strip, the halfway stage into the channel between
  lanes 1 and 2, the maxima merge between control and lane 0, and the reset trunk to the south centre; the
  guides are dropped before detailed placement, so the legalizer can move the repair buffers
- the reset pins get their clock for the bounded synchronizer paths, and control's ``rst_n`` into its
  ``hclk`` synchronizer is bounded by one core period like the register crossing
- control's ``lk1..3_req_ready`` arcs of 514 to 821 ps came from one ready flop driving all four pins and the
  capture enables; each port now has its own flop

Result
------

.. code-block:: text

   22.34 u_axi_write.done_page[6] -> u_axi_write.bd_error
   35.98 axw_bvalid -> u_axi_write.tag_count[6]
   41.71 axw_wready -> u_axi_write.axw_wdata[21]
   worst hold -6.50 (ideal clocks)

   PASS kvq_top channels: widest 10.368 um, limit 12 um
   PASS kvq_top slvt: 1810 of 45344 cells, 4.0% against 28%
   PASS kvq_top pins: 1175 ports on their edges
   PASS kvq_top macros: 5 macros in R0 or MY
   PASS kvq_top chains: 8797 flops on 1 chains

The placed top holds 31,698 cells of its own besides 13,646 taps, against 16,556 from synthesis: about
15,000 repeaters and resized buffers come from the wires across a 536 um die. Paths inside the partitions are
timed by their views, not here; flat timing across the levels waits for the routed partitions.

Not run here: clock trees, routing, and the sign-off command's timing on a routed layout.

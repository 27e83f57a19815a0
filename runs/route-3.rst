Route 3: bus pins in the M6 bands, channel straps, scan enable and thresholds
==============================================================================

This pass changed the partitions' pins and rebuilt both partitions to GDS, then started the top on their
new views. It ran from commit eedeec7 onward in one working tree. Layouts are from `make` at the default
thread counts (4 for placement and the tree, 8 for routing and repair).

Cause of the top's congestion
-----------------------------

We traced every repeater of the first pass's placed and routed top back to the first cell that is not a
repeater. Of the routed top's 49,747 cells, 6,436 slew repeaters hang on the halfway stage's outputs
(`u_links.rb_data_n`, 12.6 per bit) and 4,827 on the AXI strip's bus register (`u_axi_read.bus_data`),
3,864 hold buffers follow the write gather's word registers and 3,185 sit on the `axr_rdata` inputs. One
bit of the bus register ran through eleven repeaters along the bus channel to a halfway flop at the south
end of its channel, and from there up the channel to the lanes' pin cluster at the end of the east edge.
The placement's estimate leads wires round the partitions where no layer along x is open, so it routed
the bus through the bus channel and the north margin, and its repairs put their repeaters there.

Changes
-------

- Partition pins: the read data of every lane and of control, and the lanes' maxima, stand bit by bit in
  the eleven reserved bands, at the same heights in every partition (flow/floorplan.tcl, `BUS_PINS`).
  The top's `axr_rdata` pins stand at the same heights.
- Top grid: M5 and M7 both run north to south, so the first pass's channel cells drew their current along
  0.12 um M5 straps from the die's edges (86% drop at repeaters in the channel between lanes 1 and 2).
  M6 pairs at the partitions' own pair heights now join the M5 straps of every strip and channel to M7,
  and the M7 pitch of 11.016 um puts a pair at each channel's centre. The connectivity check already
  stopped placement on an unconnected instance; it now also stops the routed repair stage, and
  `make check-supplies-test` shows it failing on the placed top with one channel's M5 straps removed
  (4,850 cells cut off from VDD).
- scan_en is held at 0 in functional sign-off and at 1 in shift, and left free in the layout flow.
- Threshold policy: placement and the tree take RVT and LVT only; the later repairs may take SLVT, and
  SLVT cells with 30 ps of slack go back to LVT on the routed layout. Control keeps SLVT from placement on
  (its global route missed by 57.3 ps without it, against 30.7 ps with it).
- Control's SRAM clock feeds: each SRAM keeps the feed whose measured lead came closest to 50 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - this pass
   * - lane sign-off
     - PASS, setup +46.7 ps, hold +6.7 ps
     - PASS, setup +42.7 ps, hold +8.1 ps, 35.9 mW, 46,866 timed endpoints (58,361 with scan_en free)
   * - control sign-off
     - PASS, setup +41.8 ps, hold +7.3 ps, 27.0 mW, 11,652 of 30,100 endpoints excepted
     - PASS, setup +17.4 ps, hold +3.0 ps, 26.7 mW, 1,064 of 24,394 endpoints excepted
   * - lane routed SLVT share
     - 6.3%
     - 0% (0 of 36,593 cells)
   * - control routed SLVT share
     - 31.9%
     - 21.1% (7,996 of 37,984; 26.1% before the recovery swapped 1,910 cells)
   * - control SRAM clock leads at FF
     - 4.9 to 14.8 ps
     - 39.8 to 49.7 ps (hold buffers 1,811, the same count as with the old feeds)
   * - router violations, lane and control
     - 0, 0
     - 0, 0 (one detailed route call each)
   * - top placed cells, slew repeaters
     - 29,883, 9,677
     - 27,208, 9,644 (4,100 on the halfway stage, 2,023 on the bus register)
   * - top global route overflow
     - congested north margin and bus channel
     - 4 tracks on 3 gcell edges
   * - top global route setup at SS
     - -59 ps
     - -150.1 ps in clk, -779 ps in hclk

The top stopped at the flow's global route gate. Its worst clk path runs from `axw_awready` into
`u_axi_write.tag_count`: the port's budget counts from a reference register behind a gather clock gate at
585 ps, and four hold buffers (140 ps) stand on the input, put there by the port hold margin of 20 ps on top
of the hold margin. The hclk miss was not read in this pass.

The repeaters now stand in the channels at the band heights (runs/pictures/kvq_top_place_bands.png, against
runs/pictures/kvq_top_place_edge_pins.png of the first pass), but the halfway flops still gather at the two
ends of their channel, so each bit still climbs the channel. Placing the halfway stage at its bits' band
heights is the next step.

Not run
-------

The top was not routed in detail and has no GDS, sign-off run or flat timing on this pass's partitions.
The global route congestion map was not written.

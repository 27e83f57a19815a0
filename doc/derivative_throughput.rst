Derivative throughput: the write bus at 16 channels
===================================================

At 16 channels a cycle the write bus is exactly full (doc/plan.rst, "Throughput"): four lanes need
4 x (64 data + 4 scale) = 272 W beats in 272 cycles, so an INT4 page comes out of each lane every 272 cycles
only if a W beat leaves in every cycle of the steady window. This section gives the bubbles that the write
bus had at 16 channels, their causes and fixes, the write stream's credit loop cycle by cycle, the sizes
chosen for the credits and the gather buffers, what they cost at the top, and what INT2 pages, lookups and
B responses do to the figure. Every change is selected by ``LANE_CHANNELS``; at 8 channels the RTL
elaborates as before and the three netlists are byte for byte those of commit ecbf7d8.

Figures
-------

The workload run alone is the derivative's bench with ``+test=workload`` only: a copy of
designs/kvq16_top.json with that one plusarg and a configuration that includes
signoff/kvq16_top.limits.toml and the three SRAM models of signoff/kvq16_top.toml, run as
``signoff run CONFIG --only design,bench -j 2`` after ``make kvq16-sources``. The window is the 8th to the
40th commit.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cycles_per_page
     - window, cycles with no W beat
     - R beats in the window
   * - ecbf7d8
     - none
     - 274.12
     - 2,193, 8
     - 2,058 (93.8%)
   * - b6e3a96
     - lane credits and gather buffers of 32 words
     - 272.00
     - 2,176, 0
     - 2,062 (94.8%)
   * - 18455fd
     - and the lane's drain chained from page to page
     - 272.00
     - 2,176, 0
     - 2,062 (94.8%)

At 18455fd the whole derivative bench (``signoff run signoff/kvq16_top.toml --only design,bench -j 4``)
passed 16 of 16 items with ``bench_cycles_per_page=272``, and the 8-channel bench
(``signoff run signoff/kvq_top.toml --only design,bench -j 4``) passed 16 of 16 with 521, as before.

Bubbles and their causes
------------------------

The eight idle W cycles of ecbf7d8's window come one every 273 cycles. In each, the write manager's order
queue had run empty in the cycle before, and two cycles before no source had a complete burst: the four
lanes' gather buffers held 7, 1, 4 and 6 words and the scale buffer none. AWREADY never held a burst back
(at most one burst behind on AW), at most 4 of the 64 B tags were in use, and RREADY stayed high under RVALID
throughout the window (the bench checks it there). The write manager's scheduling, its burst issue, the B
handling, the read credits and the scale stream did not cause an idle cycle. Two things did:

* **The lane's drain lost a word at each page boundary.** The drain of the next packed page started in the
  cycle after the last read of the page before, so each lane's stream carried no word in that cycle. Four
  lanes lose four words, one W beat, each 272 cycles. Fix (18455fd): at 16 channels the next page's drain
  starts in the cycle of the last read (``CHAINED`` in kvq_lane_pack). With this change alone and 16
  credits the window had no idle W cycle (a copy of the RTL outside the repository with ``GATHER_WORDS`` at
  16 and this change, the bench's Verilator command, workload: 272.00, 2,176 cycles, 0 idle). The lane's netlist grows by 20 cells
  (``make VARIANT=kvq16 TOOL_THREADS=4 synth-kvq_lane``: 36,613 with ecbf7d8's kvq_lane_pack.sv, 36,633 at
  18455fd).
* **The credit loop had no slack.** Each lane had 16 credits against a loop of 16 cycles with no queuing
  (below). A lane could stream one word a cycle only while its bursts left the gather buffer in the cycle
  after they were complete, so the buffers held no backlog, and any word that a lane did not send became a
  quarter of a missing beat. The drain's lost word was one such; a register added on the stream or the
  credit wire for timing is another. In a copy of 18455fd outside the repository with one register added on each of the
  four streams and each credit wire, 16 credits gave 295.75 with 188 idle W cycles in a window of 2,366;
  with 32 credits the same copy gave 272.00 and none. Fix (b6e3a96): 32 credits a lane and 32-word gather
  buffers at 16 channels (``GATHER_WORDS`` in kvq_pkg).

The write stream's credit loop
------------------------------

A credit is spent as the lane reads a packed word and comes back when the word's beat leaves the gather
buffer for the W register. Cycle by cycle, with no queuing, for the last word of a burst:

.. list-table::
   :header-rows: 1

   * - cycle
     - where
     - register
   * - 0
     - lane
     - the credit counter is not zero; the drain reads the packed SRAM and the counter drops
   * - 1
     - lane
     - the SRAM's read data, ``read_1``
   * - 2
     - lane
     - the stream register drives ``ws_valid`` and ``ws_data``
   * - 3
     - top
     - the capture register in the AXI strip (``in_valid``, ``in_data``)
   * - 4
     - top
     - the word is in the gather buffer and counted; the complete burst is scheduled into the order queue
   * - 5
     - top
     - beat 0 loads the W register and frees four words (``freed``)
   * - 6
     - top
     - ``credit_pending``
   * - 7
     - top
     - ``credit_out`` drives ``ws_credit`` across the bus channel
   * - 8
     - lane
     - the port register ``stream_credit``
   * - 9
     - lane
     - the counter has the credit back, and it can be spent again

That is 9 cycles: 4 are the lane's (counter, SRAM read, stream register, credit port register) and 5 the
top's (capture, gather, W register, pending credits, credit register). A burst is scheduled with its
eighth word and its credits leave one a cycle, so word k of a burst waits 7 - k cycles for the rest of its
burst and k cycles for its credit: 7 cycles more for every word. The loop is therefore 16 cycles with no
queuing, at 8 and at 16 channels alike, since the stages are the same RTL.

On a full bus the burst waits. From the cycle it is complete to the cycle its first beat loads the W
register it is 1 cycle with no queuing, and at most 17: the order queue holds four bursts, one of which may
be the lane's own previous burst, and the round robin may then schedule one burst of each of the other three
lanes and of the scale stream before it, eight bursts of two beats ahead. The loop is then 16 + 16 = 32
cycles, and 32 credits cover it.

.. list-table::
   :header-rows: 1

   * - share
     - 8 channels
     - 16 channels
   * - lane (counter, SRAM read, stream register, credit port register)
     - 4
     - 4
   * - top (capture, gather, W register, pending credits, credit register)
     - 5
     - 5
   * - burst assembly and credit pacing
     - 7
     - 7
   * - wait behind other bursts on the write bus
     - not budgeted
     - 16
   * - loop, credits
     - 16, 16
     - 32, 32

At 8 channels a lane needs 256 words in 521 cycles (0.49 a cycle) and the write bus is half loaded, so
16 credits are enough even when a burst waits the full 16 cycles (16 credits in 32 cycles are 0.5 words a
cycle). At 16 channels a lane needs 256 words in 272 cycles (0.94 a cycle), one a cycle while it drains.

In the workload at 18455fd a complete lane burst reached the W register 13 or 15 cycles later (190 and 65
of each lane's bursts) and a scale burst at most 13 cycles later; with 64 credits the distribution is the
same, so 15 is the workload's wait and it uses 30 of the 32 cycles (a copy of 18455fd outside the
repository with a count of the wait added to kvq_axi_write, bench's Verilator command).

A register added for timing on the stream wire or the credit wire adds one cycle each to the loop. With one
on each, the worst case is 34 cycles, 2 more than the credits, and a lane falls 2 words short only while
eight bursts stand before its own. The workload's waits are the same with both registers, and it kept
272.00 with no idle W cycle (the copy above). If the worst case must be covered with such
registers, the lane's gather buffer and credits grow by a burst, to 40 words.

Sizes chosen
------------

* Lane credits and lane gather buffers: 32 words, four bursts (``GATHER_WORDS``, 16 at 8 channels). The
  gather buffer must hold every word that a lane has credit for, so the two are the same size; a power of two
  keeps the buffer's pointers free of a wrap compare, so that at 8 channels they are the same registers as
  before. ``FILL_W`` grows from 5 to 6 bits, each lane's burst slot and the order queue's slot field from 1
  to 2 bits, and the lane's credit counter from 5 to 6 bits.
* The scale stream keeps 16 words and control's 16 credits. A page's scales are 16 words, and the stream
  needs 64 words in 272 cycles (0.24 a cycle): its loop is 15 cycles with no queuing, one less than a
  lane's because control sends from a register and not from an SRAM, and at most 31 on a full bus, where
  16 credits still give 0.52 words a cycle. The 16-word buffer repeats in the upper half of
  the 32-word slot space, so that its burst slot counts as far as a lane's.

Cost at the top
---------------

``make VARIANT=kvq16 TOOL_THREADS=4 synth-kvq_top`` after ``make kvq16-sources``:

.. list-table::
   :header-rows: 1

   * - commit
     - cells
     - flops
     - cell area (um2)
   * - ecbf7d8 (the same netlist as the 8-channel top's)
     - 16,641
     - 8,801
     - 3,434.8
   * - 18455fd
     - 22,606
     - 12,920
     - 4,926.2

The top's own logic grows by 5,965 cells and 4,119 flops: 4,096 are the 16 more words of each lane's
gather buffer, each with its clock gate; the rest is the wider selection of the W data (8 beats a lane in
place of 4) and the wider pointers. The cells sit in the AXI strip, which they widen (doc/plan.rst,
"16-channel derivative", Outlines).

INT2 pages, lookups and B responses
-----------------------------------

Measured in a copy of the bench and RTL of 18455fd outside the repository with a run like the workload: 48 pages, the same
window, a memory that never stalls unless stated, and the format, the lookup rate and hold, and BVALID's
rate set for each row (bench's Verilator command, seeds 1 to 3). The mixed runs of the bench (``+test=mixed``
and ``+test=mixed +seed=2``) pass; they print no figure, and their memory returns R data in 85% of cycles,
which bounds them near 310 cycles a page (the same settings in the copy: 310.75 and 316.12).

.. list-table::
   :header-rows: 1

   * - pages, lookups, B
     - cycles_per_page
     - idle W cycles in the window
   * - all INT4; 3% lookups held up to 6 cycles; B every cycle (the workload)
     - 272.00, 272.00, 274.25
     - 0
   * - one in four INT2
     - 264.00 (each seed)
     - 192
   * - one in two INT2
     - 264.25, 264.00, 264.00
     - 448
   * - all INT2
     - 264.00, 264.50, 263.12
     - 960 to 964
   * - all INT4; 15% lookups held up to 30 cycles
     - 279.12, 274.62, 281.00
     - 0
   * - all INT4; 45% lookups held up to 30 cycles
     - 280.50, 286.88, 292.50
     - 0
   * - all INT4; BVALID in 80% of cycles
     - 271.12, 272.00, 274.25
     - 0
   * - one in two INT2; 15% lookups held up to 30; BVALID 80%
     - 266.00, 265.25, 264.00
     - 448 to 450

INT2 pages keep the figure within 272: the write bus is no longer full and the read bus is, at 264 cycles a
page (66 beats a page for four lanes; 2,090 of 2,112 cycles carried an R beat with one page in two INT2).

Where the figure is above 272 the write bus had a beat in every cycle of the window, and the excess is the
window's ends. The window runs from the 8th to the 40th commit, and a commit waits for the page's last B
response and for every counted hit of a lookup to be released. At seed 3 of the workload the 8th commit
came 9 cycles after its page's last W burst and the 40th 29 cycles after its own (the last B 2 cycles after
the burst, the commit offered 7 cycles after the B at the 8th and 27 at the 40th, held by a lookup). The
two last bursts are 2,174 cycles apart, so the window is 2,174 + 29 - 9 = 2,194 cycles and the figure
274.25; with no lookups the same seed gives 272.00. With 15% of lookups held up to 30 cycles the 40th commit
was offered 72 and 79 cycles after its last B (seeds 1 and 3). B responses accepted in 80% of cycles move the ends by a few
cycles either way and leave the write bus without an idle cycle. With BVALID in only 45% of cycles (not in
the table) the memory returns fewer B responses than the 0.5 a cycle that 34 bursts a page need at 272
cycles, and the figure is 305.50 to 308.75.

Not done
--------

* The derivative top was laid out with the larger gather buffers after this was written (runs/derivative-1.rst,
  attempt B): no path on the stream or credit wires failed there, and the W data select, now among 8 beats
  a lane, missed setup at sign-off by 21.0 ps. No register was added on the stream or the credit wires; the
  budget above gives what one would cost.
* The worst-case wait of 16 cycles is an analysis of the scheduler and the order queue; the bench reached
  14 (a wait of 15 against 1 with no queuing).
* The bench's figure depends on the window's ends; it has no measure of the write bus alone other than the
  idle W count that derivative/tb16.patch prints.

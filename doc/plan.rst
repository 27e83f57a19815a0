Purine-KVQ plan
===============

Purine-KVQ is a hard macro that requantizes aged KV-cache pages from INT8 to INT4 or INT2. A page is 32 tokens
by 128 channels of INT8 with one E4M3 scale per channel. The macro reads a page over a 512-bit AXI4 read
manager, finds each channel's absolute maximum, recomputes the scales, requantizes 16 channels a cycle with
per-channel error feedback, and writes the packed page and its new scales over a 256-bit AXI4 write manager.
It then commits the new descriptor on a page-table port. Four lookup ports let the attention engines keep
reading the old page while its page is in flight. The accelerator carries eight of these macros, one per HBM
stack.

The macro is built in ASAP7 at 1.125 GHz (888 ps) as a top level with five hardened partitions: four identical
lanes and one control partition. What is seen at the ports and registers is specified in doc/interface.rst.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - estimate
     - SRAMs
     - routing
   * - lane
     - ``kvq_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - 24,000 cells
     - 2 x 256x128, 2 x 256x64
     - M1 to M6, a third of M6 left to the top
   * - control
     - ``kvq_ctrl``
     - 1 (``u_ctrl``)
     - 20,000 cells
     - 2 x 64x256, 1 x 256x64
     - M1 to M6, a third of M6 left to the top
   * - top
     - ``kvq_top``
     - 1
     - 10,000 cells of its own
     - none
     - M1 to M7

``LANE_CHANNELS`` in ``kvq_pkg`` sets the channels requantized per lane cycle (8 to 16 accepted). A page's
requantization takes ``4096 / LANE_CHANNELS`` cycles, and the CAPABILITY register reports the value.

Data flow
---------

1. Software pushes descriptors (source page, destination page, birth stamp) over AHB-Lite into a 256-entry
   queue in SRAM.
2. The scheduler takes the head once its age passes the INT4 or INT2 threshold, allocates one of 32 tracker
   entries and sends the job to the next lane in rotation.
3. The top's read manager reads the page's 32 token rows and then its two scale beats, in two-beat bursts
   interleaved over the lanes. Each beat goes west on the shared read bus to its lane; control also takes the
   scale beats and any R error.
4. The lane lands each beat in a six-slot buffer, writes it to the free INT8 page buffer as four 128-bit words,
   and tracks each channel's absolute maximum.
5. Once the page's scales have arrived, control asks the lane for its 128 maxima, computes the new scales and
   stores them. The lane forms the same new scales and the reciprocal of each channel's step.
6. The lane requantizes token by token, 16 channels a cycle, with a residual carried per channel, and packs
   INT4 or INT2 words into the free packed buffer. It then drains that buffer at 64 bits a cycle.
7. The top's write manager gathers each lane's words and control's scale words into 256-bit beats, writes the
   page and its scales to the destination frame, and counts the B responses.
8. When all B responses are in and no engine holds a counted hit, control commits the descriptor on the
   page-table port and frees the tracker entry.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - resource
     - per page
     - four lanes per 272 cycles
     - load
   * - read data (512 bits)
     - 64 data beats + 2 scale beats
     - 264 beats
     - 97%
   * - write data (256 bits), INT4
     - 64 data beats + 4 scale beats
     - 272 beats
     - 100%
   * - write data, INT2
     - 32 data beats + 4 scale beats
     - 144 beats
     - 53%
   * - lane requantizer
     - 256 cycles + gap
     - one lane
     - 94% with a 16-cycle gap

The write bus is exactly full at INT4, so the write manager issues one W beat every cycle with no bubble in
steady state, and INT4 pages come out at one per 272 cycles per lane. Each lane therefore has to finish a page
in 272 cycles or less at 16 channels a cycle, which leaves a gap of at most 16 cycles between the end of one
page's requantization and the start of the next. The sustained workload of the testbench measures
``cycles_per_page``, and the goal holds ``cycles_per_page x channels_per_cycle / 16`` at 272 or less.

Requantization
--------------

The arithmetic is given exactly in doc/interface.rst. We keep the residual in units of 1/128 of the channel's
step rather than in INT8 units. The dequantized value is then the code itself, so the requantizer needs one
multiply per channel (the INT8 value by the reciprocal of the step) and no second multiply to dequantize. The
residual is clamped to half a step, so it fits 7 bits, and the lane ECO's arithmetic shift costs one 2:1
select per residual bit per channel: 7 x 16 = 112 cells against the limit of 150.

Each channel's residual loop is exactly 8 cycles, because the lane visits the 8 channel groups of a token in
turn and comes back to a group with the next token. The requantizer pipeline from the residual read to its
write-back is therefore at most 8 stages deep.

Lookup protocol
---------------

The tracker compares every request from the four lookup ports against its 32 entries. The reader count and the
retry decision are written at the end of the compare stage, so a response leaves four cycles after its request
is accepted: capture, compare, resolve, output register. The protocol and the tracker pipeline are
model-checked in Murphi before the RTL (doc/model.rst).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - core
     - ``clk``
     - 888 ps
     - everything but the AHB-Lite slave
   * - fabric
     - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - AHB-Lite slave and its side of the register crossing
   * - scan shift
     - ``clk``, ``hclk``
     - 10 ns in mode ``shift``
     - all chains

The modes are ``func`` and ``shift``; in ``shift``, ``scan_en`` is held at 1. Uncertainty is 27 ps for setup
and 8 ps for hold on every clock in every mode. Each reset has one synchronizer at the top, with asynchronous
assertion and synchronous release. The synchronized core reset reaches the top's own logic and every partition
through the same number of registers, so every level leaves reset in the same cycle; all other flops use a
synchronous reset, because ASAP7's scan flops have no asynchronous reset. Clock gates (ICG cells behind
``kvq_clock_gate``, test enable on ``scan_en``) gate the lane's residual and maximum arrays and its datapath
between pages.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - size (um)
     - per
     - count
   * - INT8 page buffers (ping-pong)
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - lane
     - 2 x 4
   * - packed page buffers (ping-pong)
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - lane
     - 2 x 4
   * - old and new scales (16 slots of 128 scales)
     - ``fakeram7_64x256``
     - 33.25 x 46.8
     - control
     - 2
   * - descriptor queue
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - control
     - 1

Every SRAM is instantiated through a ``kvq_sram_*`` wrapper and simulated with the project's own behavioural
model (rtl/models/), because the kit's models OR a write into the old word and ``fakeram7_64x256`` ships none.
Their pins are on the left edge on M4, their Liberty is a single typical view (derated by 10%), and their
inputs need 50 ps of hold. For IR analysis a ``fakeram_256x128`` draws 4 mW and every other SRAM 2.5 mW.
Figures that rest on these views are estimates.

Floorplan
---------

The outline is a rectangle of about 2:1. From west to east it holds a port buffer strip, control, lanes 0 to 3
and the AXI strip against the east edge. The lookup, page-table and AHB-Lite ports are on the west edge beside
control, AXI4 on the east edge, and clocks, resets and scan on the south edge. Vertical channels between
partitions are at most 12 um wide and hold the top's repeaters. A bus channel of at most 12 um along the south
of the partition row carries the write streams and the job and maxima links. The read bus runs west over the
partitions in the third of M6 that each partition leaves free.

At the M6 pitch of 64 nm a 250.56 um partition has 3915 horizontal M6 tracks. A third, 1305 tracks, is left to
the top in 11 horizontal bands of 7.59 um between the partition's M6 strap pairs, so no cell or SRAM is more
than a few um from a supply strap. The read bus (512 data bits and its tags) takes about 520 of those tracks
over every lane and control.

The partitions are all 250.56 um tall (29 steps of 8.64 um, where the rows and the M2 to M7 tracks repeat),
which puts the die near 2:1 with four lanes in a row. The outlines follow from the first synthesis at the
starting utilization, stay as they are at the RTL freeze, and are set in flow/settings. The top's outline
follows from the partitions, the 10.368 um channels and the AXI strip sized for the 2:1 ratio:

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - synthesized cells
     - SRAM area (um2)
     - pins west, east, south
   * - lane
     - 77.76 x 250.56
     - 27,991
     - 4,213
     - 34 (maxima link), 584 (read bus, job, credits, write stream), 7 (clock, reset, scan)
   * - control
     - 67.392 x 250.56
     - 30,982
     - 3,814
     - 260 (lookup, page-table, AHB-Lite), 678 (read bus, job, maxima, scale stream), 7
   * - top
     - 535.68 x 267.84
     - 16,592 of its own
     - none (the partitions')
     - 260 (lookup, page-table, AHB-Lite), 890 (AXI4 read and write), 24 (clock, resets, scan)

The read credit loop is at most 12 cycles: the top's share is 4 (east register, halfway stage, lane port
register, and the lane's credit register back through the top's capture register to the counter), which
leaves 8 to the lane from its port register to its credit register. Six landing slots cover that loop at the
lane's rate of one beat per 8 cycles at 8 channels a cycle (one per 4 at 16).

At 8 channels a cycle the lane requantizes a page in 512 cycles and the scale step of the next page overlaps
the end of the current one, so the gap between pages is about 9 cycles: the testbench's sustained workload
measures 521 cycles a page, against 4096 / 8 + 16 = 528 allowed (544 by the goal's scaling).

In a lane the two INT8 buffers stand one above the other against the west edge, mirrored so that their pins
face east, and the two packed buffers stand against the east edge with their pins facing west. The
requantizer and its arrays sit in the column between them. Control puts its two scale SRAMs against its east
edge and its queue SRAM against its west edge, with the tracker close to the lookup pins.

Utilization is the standard cells over the core less macros and their halos (lanes 47%, control 45% at the
start).

Clock tree and power
--------------------

The top builds one ``clk`` tree from the south-centre pin, with a trunk along the bus channel to each
partition's clock pin at the centre of its south edge and to the AXI strip. Each partition builds its own tree,
and takes the SRAM clock pins off the tree ahead of the register leaves by about their 50 ps of hold. The top
balances each partition's clock pin against the internal latency of its timing model. ``hclk`` drives only
control's AHB-Lite side.

The partition grid is M1 and M2 rails, M5 vertical straps and M6 horizontal straps between the reserved bands;
its supply pins are the M6 straps, and M5 straps cross every SRAM to reach its M4 supply pins. The top adds M7
vertical straps over the die, joined to the partitions' M6, and a full grid in its own strips and channels. The
3% static drop per rail is shared: 1% for the top down to the partitions' pins and 2% inside each partition.

Timing and test
---------------

Every partition port is registered on both sides, and the partition constraints budget each port from the
floorplan's wire lengths. SLVT cells stay at or below 28% of each level's cells. Scan uses SDFH flops
(inverting), stitched by location per partition and clock; no chain mixes clocks or ends on a synchronizer's
first stage. Exceptions are limited to the register crossing, bounded by ``set_max_delay`` of one core period,
and the reset synchronizers, each with its reason in the constraints.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A partition port has a register on both sides, so its budget is what lies outside the partition: the far
register's clock-to-output and the wire to the pin for an input, the wire and the far register's input
buffer and setup for an output. We take these figures at the slow corner:

- launch: 110 ps, a DFFHQNx2 into its output buffer (90 to 125 ps in the kit's tables) plus that buffer
- capture: 40 ps, an input buffer and the flop's setup
- wire: 0.6 ps per um, M4 to M6 with a BUFx4 repeater about every 75 um, vias and detours included
- route: the horizontal distance along the row plus 40 um to reach the pin or the M6 band

The row is laid out from west to east as follows (um from the west edge): pin strip 0 to 8, control 8 to 68,
lane 0 80 to 150, lane 1 162 to 232, lane 2 244 to 314, lane 3 326 to 396 and the AXI strip 405 to 430. The
halfway stage of the read bus stands in the channel between lanes 1 and 2, at about 238 um. The maxima
merge register is allowed anywhere between control and the halfway stage. The lanes are identical, so each
lane budget covers the copy with the longest route.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - far end
     - route (um)
     - budget (ps)
   * - lane
     - ``rst_n`` in
     - last reset distribution register, beside the lane
     - 50
     - 140
   * - lane
     - ``rb_*``, ``lj_*`` in
     - halfway stage to lane 3
     - 198
     - 230
   * - lane
     - ``ws_credit`` in
     - write manager in the AXI strip to lane 0
     - 295
     - 290
   * - lane
     - ``rb_credit``, ``ib_credit``, ``ws_valid``, ``ws_data`` out
     - lane 0 to the AXI strip
     - 295
     - 220
   * - lane
     - ``mx_req`` in
     - control to lane 3
     - 298
     - 290
   * - lane
     - ``mx_valid``, ``mx_data`` out
     - lane 3 to the merge register next to control
     - 298
     - 220
   * - control
     - ``rst_n``, ``hrst_n`` in
     - reset distribution register and fabric synchronizer, beside control
     - 50
     - 140
   * - control
     - ``rb_*``, ``mx_valid``, ``mx_data`` in
     - halfway stage (or merge register there) to control
     - 210
     - 240
   * - control
     - ``mx_req`` out
     - control to lane 3
     - 298
     - 220
   * - control
     - ``bd_*``, ``sc_credit`` in
     - AXI strip to control
     - 377
     - 340
   * - control
     - ``job_*``, ``sc_valid``, ``sc_lane``, ``sc_data`` out
     - control to the AXI strip
     - 377
     - 270
   * - control
     - ``lk*``, ``pt_*`` in and out
     - the macro's 440 ps and the top's pin buffer
     - 8
     - 460
   * - control
     - ``ahb_*`` in and out (``hclk``)
     - the macro's 1.0 ns and the top's pin buffer
     - 8
     - 1020
   * - both
     - ``scan_*``
     - the top's scan budget (100 ps, or 3.0 ns in shift) and its buffer tree
     - 330
     - 300, 3200 in shift

Every budget leaves the partition at least 520 ps of the 888 ps period after uncertainty, and the inside of a
partition port is one buffer and one flop, so the partitions can meet them with room. At the top each path
between two partitions is a single wire with its repeaters, and it is timed flat there. The top's own scan
ports are budgeted at 100 ps in functional mode, where the tester holds them still.

The register crossing in control and the reset synchronizers at the top are the only exceptions. Between
``clk`` and ``hclk`` every path is bounded by one core period with ``set_max_delay -ignore_clock_latency``
and has no hold check, because the four-phase handshake holds address and data stable until the
acknowledge returns and every control bit passes a two-flop synchronizer. ``rst_n`` and ``hrst_n`` reach
only the clear pins of their synchronizers, and their release is bounded the same way. ``scan_en`` is timed
to ``clk`` and bounded the same way into control's ``hclk`` flops, since it is static outside shift.

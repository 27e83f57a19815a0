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

Planned size
~~~~~~~~~~~~

The estimates above come from the specification and add up to 126,000 cells for the macro (four lanes of
24,000, control 20,000 and the top's own 10,000). Synthesis at ``LANE_CHANNELS`` = 8 gives about 159,000,
so we plan for that figure. The counts are standard cells of the current netlists, without SRAMs.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - over the estimate
   * - lane (each of 4)
     - 24,000
     - 27,843
     - 16%
   * - control
     - 20,000
     - 31,111
     - 56%
   * - top, own logic
     - 10,000
     - 16,592
     - 66%
   * - macro
     - 126,000
     - 159,075
     - 26%

Control is the largest miss. We split its netlist (build/kvq_ctrl/synth/netlist.v) by unit, giving each gate
to the units whose registers or SRAM inputs it feeds, shared out evenly where it feeds several:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - tracker (32 entries, lookup pipeline, commit selection)
     - 16,750
     - 2,616
   * - scale engine, with the write data of the two scale SRAMs
     - 6,551
     - 1,542
   * - core registers
     - 4,333
     - 193
   * - AHB-Lite slave and its synchronizers
     - 1,242
     - 412
   * - descriptor queue, with its SRAM's write data
     - 667
     - 123
   * - lane book
     - 627
     - 156
   * - control's own port registers
     - 559
     - 555
   * - scheduler
     - 339
     - 75
   * - gates that reach only output ports
     - 43
     - 0

The tracker alone takes 16,750 cells, close to the whole estimate for control, and about 12,000 of them are in
the entries. Each entry compares its 24-bit page with four ports and updates its count from up to four
releases and four lookups in one cycle, which costs about 370 cells an entry. The tracker's pipeline and
commit selection take the other 4,800. The scale engine's 6,550 are its four scale units, which compute four
new scales a cycle, the 32 groups that stage a page's scales, and the write data of the scale SRAMs. The core
registers hold few flops but take the 32-to-1 selection of the retiring entry's descriptor for ERR_LO and
ERR_HI.

Routed size
~~~~~~~~~~~

``make cell-account-LEVEL`` (also ``kvq_lane_eco`` and ``kvq_ctrl_eco``) counts a routed level's instances by
kind and by the stage that added them. The kinds are synthesized logic, flops, clock gates, tie cells, spare
cells (every ``spare_*``), clock tree buffers and inverters, port buffers, slew and length buffers, setup
repair cells, hold buffers and ECO cells, with taps, fill and macros apart. The counted cells, every instance
but taps, fill and macros, must equal the repair stage's own count and the sign-off report's
``placed_cells``, and a cell of no kind fails the account. The layout flow saves a database after each stage
(floorplan, scan, place, cts, global_route, route, and final from the repair on the routed layout; an ECO
level adds its ECO stage), and a cell belongs to the first of them in the unbroken run that holds its name up
to the routed one, or to synthesis if the synthesized netlist names it. A cell keeps its name when repair
resizes it or swaps its threshold, so a resized synthesized gate stays synthesized logic. On release 1.0's
layouts (runs/cell-account/1.0, at commit eaf5f78) the lane keeps 27,491 of its 27,843 synthesized cells
and adds 9,102, of which 5,687 are hold buffers (3,528 at the tree, 2,155 at global route); control keeps
30,218 of 31,111 and adds 7,766, of which 3,875 are setup repair cells; the top keeps 16,506 of 16,577 and
adds 16,861, of which 8,747 are hold buffers (5,058 at the tree, 3,689 at global route).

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
synchronous reset, because ASAP7's scan flops have no asynchronous reset. The synchronized fabric reset goes
straight to control's fabric half, so that it stops a register write whose request would rise at the next
``hclk`` edge; its assertion therefore reaches those flops at any time with respect to ``hclk``, and an edge
that it cuts can find some of them in reset and the rest not. No state that outlives the fabric reset is
decided by more than one of them: a push by the one bit of the descriptor FIFO's Gray write pointer that it
changes (the slot is written on every push, at the place that pointer gives), a register write by the
crossing's request (its address and data are loaded an edge earlier), and the push count is cleared by the
reset handshake before it is read again. Clock gates (ICG cells behind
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
starting utilization, stay as they are at the RTL freeze, and are set in flow/settings:

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - SRAM area (um2)
     - pins west, east, south
   * - lane
     - 77.76 x 250.56
     - 4,213
     - 34 (maxima link), 584 (read bus, job, credits, write stream), 7 (clock, reset, scan)
   * - control
     - 67.392 x 250.56
     - 3,814
     - 260 (lookup, page-table, AHB-Lite), 678 (read bus, job, maxima, scale stream), 7
   * - top
     - 535.68 x 267.84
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
start). The spare islands (section Spare cells) stand outside that figure: they are laid on a grid over the
finished floorplan, whatever the size of the logic, and add 0.4% at each partition.

Top row
~~~~~~~

The top's outline follows from the partitions, the channels and the AXI strip. The partitions stand in one
row with their origins on the 1.728 um grid, at the height of the bus channel (8.64 um), with a north margin
of 8.64 um above them, so the die is 8.64 + 250.56 + 8.64 = 267.84 um tall. The channels are 10.368 um wide
(six grid steps), which with the halos of 1.08 um leaves about 8.2 um of placement in each. The row as built
in the first full pass (flow/settings/kvq_top.tcl, flow/floorplan.tcl, the top's floorplan DEF):

.. list-table::
   :header-rows: 1

   * - from west to east
     - x (um)
     - width (um)
   * - port buffer strip
     - 0 to 8.64
     - 8.64
   * - control (``u_ctrl``)
     - 8.64 to 76.032
     - 67.392
   * - channel with the maxima merge
     - 76.032 to 86.4
     - 10.368
   * - lane 0
     - 86.4 to 164.16
     - 77.76
   * - channel
     - 164.16 to 174.528
     - 10.368
   * - lane 1
     - 174.528 to 252.288
     - 77.76
   * - channel
     - 252.288 to 262.656
     - 10.368
   * - lane 2
     - 262.656 to 340.416
     - 77.76
   * - channel
     - 340.416 to 350.784
     - 10.368
   * - lane 3
     - 350.784 to 428.544
     - 77.76
   * - AXI strip
     - 428.544 to 535.68
     - 107.136

The read bus's halfway stage stands in the west 10.4 um of the AXI strip, against lane 3. In the channel
between lanes 1 and 2, each bit crossed lanes 2 and 3 twice, to the stage and back to their pins, and the
bands over those lanes asked up to 183% of what detailed routing can take (runs/route-4.rst). East of lane 3,
every bit crosses the row once, westwards. The read bus register, the halfway stage and the write stream
register are placed bit by bit at the height of their pins, so each bit runs on one track of its band.

The AXI unit (both managers, the gather buffers and the dispatcher) has 3,248 um2 of cells at the floorplan.
Grown by 1.5 for the scan swap and repair and placed at 40%, it needs a guide of 46.2 um over the core height
of 263.52 um, so the row and the unit alone would close at 478 um. The 2:1 ratio asks for 2 x 267.84 =
535.68 um, which is on the grid and wins, so the strip is 107.1 um wide. The unit's guide takes the east side
of the strip against the AXI4 pins (478.8 to 533.5 um at placement), and the 50 um west of it are left to the
repeaters of the buses that turn west. The die is 143,477 um2.

The reserved M6 bands of the partitions come to the top 8.64 um higher. The lookup, page-table and AHB-Lite
pins stand on the west edge between 10.8 and 211.6 um, level with control's own pins, and the AXI4 pins on the
east edge between 2.2 and 237.0 um. The clock pin is at the centre of the south edge (267.85 um), and the
reset and scan pins are spread along that edge under the row. doc/integration.rst gives the pin map.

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

Hold is repaired at the tree stage and on global routes to 10 ps, with 20 ps more on input ports at the top
and in the lanes, and on the extracted routed layout to 5 ps (``ROUTED_HOLD_MARGIN``). Hold repair may take
the kit's HB delay cells, which every other step leaves alone with the other weak sizes. Release 1.1 found
most of 1.0's hold cells on two causes (runs/route-5.rst). Scan links between chain neighbours on branches
that part near the root carry the derates of both branches, so the top, whose write gather words each stand
behind a gate of their own and lie bit by bit among the others, stitches its chain again once the tree stands,
branch by branch (``SCAN_REORDER``, flow/scan_reorder.tcl). The partitions keep their chains of placement,
since there the longer scan links slowed the output arcs of their views. And the top's read bus register,
timed from minimum input delays of 0 against the mean arrival, takes leaves of its own one or two levels up
the tree, ahead of the mean by as much as the 5% port skew limit allows at every corner
(``EARLY_REGISTERS``). Clock gates whose registers arrive more than 10 ps after the mean take an earlier
feed in control and the lanes (``GATE_LATE_LIMIT``).

Timing and test
---------------

Every partition port is registered on both sides, and the partition constraints budget each port from the
floorplan's wire lengths. SLVT cells stay at or below 28% of each level's cells. Scan uses SDFH flops
(inverting), stitched by location per partition and clock (the top's chain again in clock tree order once the
tree stands); no chain mixes clocks or ends on a synchronizer's first stage. Exceptions are limited to the register crossing, bounded by ``set_max_delay`` of one core period,
and the reset synchronizers, each with its reason in the constraints.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A partition port has a register on both sides, so its budget is what lies outside the partition: the far
register's clock-to-output and the wire to the pin for an input, the wire and the far register's input
buffer and setup for an output. We take these figures at the slow corner:

- launch: 110 ps, a DFFHQNx2 into its output buffer (90 to 125 ps in the kit's tables) plus that buffer
- capture: 40 ps, an input buffer and the flop's setup
- wire: 0.6 ps per um, M4 to M6 with a BUFx4 repeater about every 75 um, vias and detours included

An input's budget is therefore 110 ps plus 0.6 ps per um of route, and an output's 0.6 ps per um plus 40 ps,
both rounded up to 10 ps. A scan port takes the top's own scan budget (100 ps, or 3.0 ns in shift) in place of
the launch. The route is the Manhattan length from the top's register behind the port to the partition pin,
for the worst bit of the copy that lies furthest, as the routed top of the first full pass places them
(runs/route-2.rst), with the pins of the partitions that it was routed on. Where a credit or valid line meets
a gate of the counter or merge before its register at the top, the route ends at that gate.

The horizontal distances follow from the row of the first full pass, whose halfway stage stood in the
channel at 252 to 263 um and reached lane 3's east edge (428.5 um) in 166 to 176 um. Since route 4 the stage
stands at 430 to 438 um, 1 to 9 um from lane 3's pins and about 354 um from control's, and the constraints
were not derived again for it. The maxima merge stands in the channel at 76 to 86
um, next to control's east edge. The AXI strip's registers that face the partitions stand 50 to 70 um east of
lane 3. The vertical part is as large as the horizontal one on most links. The halfway and merge registers are
spread over the whole height of their channels, and the strip's registers sit near its north and south ends,
while the partitions' pins are spread from 30 to 240 um up their edges. A route of 40 um for the climb to the
pin, as the first floorplan assumed, holds only for the resets and the west-edge ports.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - far end
     - route (um)
     - derived (ps)
     - in use (ps)
   * - lane
     - ``rst_n`` in
     - lane reset leaf in the bus channel below the lane
     - 40
     - 140
     - 140
   * - lane
     - ``rb_*``, ``lj_*`` in
     - halfway stage to lane 3
     - 369
     - 340
     - 230
   * - lane
     - ``ws_credit`` in
     - write manager's credit register in the AXI strip to lane 0
     - 368
     - 340
     - 290
   * - lane
     - ``rb_credit``, ``ib_credit``, ``ws_valid``, ``ws_data`` out
     - lane 0 to the gather and credit logic in the AXI strip
     - 402
     - 290
     - 220
   * - lane
     - ``mx_req`` in
     - control's request register to lane 3, a wire with no register at the top
     - 446
     - 380
     - 290
   * - lane
     - ``mx_valid``, ``mx_data`` out
     - lane 3 to the merge in the channel beside control
     - 483
     - 330
     - 220
   * - lane
     - ``scan_*``
     - the top's scan pins and its ``scan_en`` tree
     - 220
     - 240, 3140 in shift
     - 300, 3200 in shift
   * - control
     - ``rst_n`` in
     - control's reset leaf in the bus channel
     - 50
     - 140
     - 140
   * - control
     - ``hrst_n`` in
     - fabric reset synchronizer in the port buffer strip
     - 14
     - 120
     - 140
   * - control
     - ``rb_*`` in
     - halfway stage to control
     - 378
     - 340
     - 240
   * - control
     - ``mx_valid``, ``mx_data`` in
     - merge register to control
     - 216
     - 240
     - 240
   * - control
     - ``mx_req`` out
     - control to lane 3
     - 446
     - 310
     - 220
   * - control
     - ``bd_*``, ``sc_credit`` in
     - write manager in the AXI strip to control
     - 438
     - 380
     - 340
   * - control
     - ``job_*``, ``sc_valid``, ``sc_lane``, ``sc_data`` out
     - control to the dispatcher and gather buffers in the AXI strip
     - 485
     - 340
     - 270
   * - control
     - ``lk*``, ``pt_*`` in and out
     - the macro's 440 ps and the top's pin buffer
     - 9
     - 460
     - 460
   * - control
     - ``ahb_*`` in and out (``hclk``)
     - the macro's 1.0 ns and the top's pin buffer
     - 9
     - 1020
     - 1020
   * - control
     - ``scan_*``
     - the top's scan pins and its ``scan_en`` tree
     - 289
     - 280, 3180 in shift
     - 300, 3200 in shift

The budgets in use are those of constraints/kvq_lane.func.sdc, constraints/kvq_ctrl.func.sdc and their
shift files, which signoff/kvq_lane.toml and signoff/kvq_ctrl.toml repeat in ``[[timing.port]]``. They agree
with the derivation on the resets, control's maxima inputs, the west-edge ports and scan, where they are equal
or up to 60 ps tighter. They are short of it on every link that crosses the row: by 50 ps (lane ``ws_credit``)
to 110 ps (lane read bus in, lane maxima out) on the lanes, and by 40 ps (``bd_*``, ``sc_credit``) to 100 ps
(read bus in) on control. The constraints stay as they are until this is settled. The derived budgets still
leave a partition at least 481 ps of the period after uncertainty (lane ``mx_req`` and control ``bd_*`` at
380 ps), and the inside of a partition port is one buffer and one flop, so the partitions would meet them with
room. The shortfall says where the top's own timing is tight rather than what the partitions need. The links
are timed flat at the top, where each path between two partitions is a wire with its repeaters, and placing
the read bus and maxima pins at the same heights in every partition, in the M6 bands, would take out most of
the vertical part.

The top's own scan ports are budgeted at 100 ps in functional mode, where the tester holds them still.

The register crossing in control and the reset synchronizers at the top are the only exceptions. Between
``clk`` and ``hclk`` every path is bounded by one core period with ``set_max_delay -ignore_clock_latency``
and has no hold check, because the four-phase handshake holds address and data stable until the
acknowledge returns and every control bit passes a two-flop synchronizer. ``rst_n`` and ``hrst_n`` reach
only the clear pins of their synchronizers, and their release is bounded the same way. ``scan_en`` is timed
to ``hclk`` and bounded the same way into the ``clk`` flops of every level, since it is static outside shift.

Spare cells
-----------

Each partition keeps two kinds of spare cells. Both have every input tied low and their outputs open, so a
change found after the masks can be made in metal alone.

ECO sites. Around the cells that its ECO was expected to touch (``u_requant`` in the lane, ``u_tracker`` in
control), each partition holds 22 gates, 4 each of NAND2x1, NOR2x1, INVx1, AO22x1 and OAI21x1 and 2 BUFx2,
on one tie-low net ``spare_tie_lo`` (flow/spares.tcl, ``SPARE_NEAR`` and ``SPARE_CELLS`` in the partition's
settings). The ECO stage (flow/eco.tcl) takes a spare only if every input is on ``spare_tie_lo`` and it
stands within 15 um of the new gate's place; it therefore never takes an island cell.

Islands. Every level carries islands on a regular grid (flow/settings/islands.tcl, placed by
flow/islands.tcl). An island is one each of INVx1, BUFx2, NAND2x1, NOR2x1, AOI21x1, AOI22x1, OAI21x1,
OAI22x1, XOR2x1, AO22x1 and SDFHx1, all RVT, and its own TIELOx1: 12 cells in three rows, 2.0 by 0.81 um
before legalization. ASAP7's 7.5-track libraries have no 2:1 multiplexer, so AO22 serves as one, with the
island's inverter on the select, as in the lane's ECO. The cells are named
``spare_island_<column>_<row>_<kind>_<n>`` and the tie ``spare_island_<column>_<row>_tie``, with the kinds
inv, buf, nand2, nor2, aoi21, aoi22, oai21, oai22, xor2, mux and flop, so that everything spare is found by
the prefix ``spare_``.

- Grid. The partitions take whole columns and rows of their cores: lane 3 by 11 points (24.48 by 22.4 um),
  control 3 by 10 (21.024 by 24.624 um). The top's columns are a quarter of the lane pitch apart (22.032
  um), every fourth on the centre of a channel between partitions, and its 11 rows run 25.812 um apart from
  the centre of the bus channel to that of the north margin.
- Points over SRAMs or partitions. A point moves to the nearest three rows that hold the island. Points are
  taken in the order of how far they moved, and one that lands within 11 um of an island already placed is
  dropped. At the top, the points over the partitions thus move into the channels, the bus channel and the
  north margin, or are dropped beside the islands there.
- When. After the scan stitch and the placement repairs, just ahead of detailed placement, so that no spare
  flop joins a chain and the repairs see the layout that they would see without islands. Detailed
  placement legalizes the islands with the rest.
- Ties and dont_touch. Each island's tie net ``spare_island_<column>_<row>_tie_lo`` is dont_touch; without
  that, the repairs put a tie cell of its own on each pin of the free flop. Every cell but the flop is
  dont_touch, as the ECO sites' are. A dont_touch spare flop stops the clock tree builder (ODB-0370 in the
  sign-off command's notes, closing, section ECOs), so the flop stays free. Its clock pin is on the tie
  net, which is no clock net, so the tree builder leaves it alone. Placement's own check_setup lists the
  tied clock pins as unclocked and accepts that warning for spare flops alone; the sign-off command finds
  no register without a clock.
- The floorplan checks leave the islands out of the utilization and the spare flops out of the chains.

``make check-spares-LEVEL`` (placed) and ``make check-routed-spares-LEVEL`` (routed) report the islands,
the spare cells and their share of the level's cells, the kinds, and the distance from the centre of every
logic cell (spares, fill and taps aside) to the nearest island cell, of any kind and of each kind. They
fail beyond 20 um (``ISLAND_REACH``), on a missing kind and on an unused spare with an input that no tie
cell drives. ``make check-spares-test`` shows the failures on the cases in tests/cases/spares. At commit
9e86504, ``make place-kvq_top`` (which lays out both partitions first) and ``make check-spares-LEVEL`` gave:

.. list-table::
   :header-rows: 1

   * - level
     - grid points
     - islands
     - island cells
     - all spares, share of the placed cells
     - farthest cell from an island cell, from a cell of each kind (um)
   * - lane
     - 33
     - 33 (13 moved)
     - 396
     - 419, 1.39%
     - 15.6, 17.0
   * - control
     - 30
     - 26 (6 moved, 4 dropped)
     - 312
     - 335, 0.99%
     - 15.3, 16.5
   * - top
     - 264
     - 138 (9 moved, 126 dropped)
     - 1,656
     - 1,656, 6.99%
     - 16.5, 17.9

The partitions come to about 1% of their cells. The top needs about seven times that share, since its logic
lies along 1.1 mm of strips 6 to 8 um wide (the four channels, the port strip, the bus channel and the north
margin) besides the AXI strip, and a strip needs an island every 30 to 35 um of its length for every cell to
stay within 20 um of each kind. A coarser grid at the top saves cells but leaves the middle of the channels
beyond that reach.

Using a spare flop in a metal-only change:

- Free its island: clear dont_touch on the island's tie net (the layout database refuses to disconnect a pin
  of a dont_touch net, ODB-0372) and on the cells taken.
- Clock: cut the clock pin from the tie and join it by metal to the nearest leaf net of its clock, the
  output of a tree buffer within reach of the island, never the trunk.
- Data: D from the patched logic, made of the island's other cells. SDFH has only QN, so the logic takes the
  inverted value or an island inverter restores it.
- Scan, one of two ways. Either splice the flop into the nearest chain of the same clock by metal: break one
  link (a flop's QN, or its chain buffer, to the next flop's SI), join the near end to the spare's SI and
  the spare's QN to the far end, and its SE to a leaf of the ``scan_en`` tree. The chain then has one flop
  and one inversion more; its report and the tester's patterns change with it, and no chain may end on a
  synchronizer's first stage. Or leave SI tied and tie SE low as it is: the flop captures D in every mode,
  scan neither loads nor unloads it, and the faults of its D cone and of what it alone observes are listed
  as lost coverage with the change.
- Verify again: setup and hold at the new flop, the hold of a spliced scan input from its chain neighbour
  in particular, which only an island buffer can delay since no cell can be added; the extra load on the
  leaf net (its slew, and the arrival of its other sinks in the sign-off command's clock checks); the
  chain's flush (``make scan-shift`` with the new chain lengths and polarity); equivalence with the patched
  RTL; and that only metal changed (the sign-off command's frozen check of the base layers).

The third revision (release 1.2, doc/interface.rst "Third revision: IRQ_ENABLE[1]") makes such a change on
control's routed ECO layout. flow/eco_metal.tcl finds the registers of the core register block by name and
the nets of IRQ_ENABLE[0]'s next state, the reset, the write strobe, the index decode and read data bit 1 by
the gates that drive them, checking each gate's form, and takes the nearest free island cell of each kind:
the flop, an inverter, an AOI22 and an AOI21 for bit 1's next state, a NOR2 and an AO22 for the interrupt
term, and a NOR2 and an AO22 for the read-back. The flop's clock joins the nearest leaf of ``clk``; it is
spliced into control's ``clk`` chain at the link that lengthens the wires least, with its scan enable from
the far flop's ``scan_en`` leaf. The nets whose pins changed lose their wires; scripts/metal_def.py writes
a DEF in which every other net is special wiring, flow/metal_route.tcl routes the changed nets on M2 to M4
in a session of its own, so the router can move no other wire, and the routing is spliced back into the
edited DEF. A changed net that had a wire or via from V4 up stops the stage, since routing it again would
change that layer. ``make metal-count-kvq_ctrl`` shows that no cell was added, removed, resized or moved,
``make mask-compare-kvq_ctrl_metal`` which masks changed, and ``make metal-report-kvq_ctrl`` the timing of
the clock leaf and the pins that the change touched before and after it (runs/release-1.2.rst).

16-channel derivative
---------------------

The derivative is the product that the specification planned from the start: the same macro at 16 channels a
lane cycle, one page per 272 cycles per lane, twice release 1.2's throughput per HBM stack. Its function is
the base revision's, with ``LANE_CHANNELS`` = 16. Releases 1.0 to 1.2 stay as released.

Levels and sources
~~~~~~~~~~~~~~~~~~

derivative/kvq16.patch sets ``LANE_CHANNELS`` to 16 in a copy of the RTL, and derivative/tb16.patch makes
the bench's figures of the channel count exact for 16 (doc/verification.rst, "16-channel derivative");
``make kvq16-sources`` writes both copies into build/kvq16. ``make VARIANT=kvq16 TARGET`` runs any layout,
timing or sign-off target on the derivative, with the same stages and scripts, into build/kvq16, and each
level's settings take flow/settings/kvq16/LEVEL.tcl on top of their own. The levels are ``kvq16_lane`` (four
copies of ``kvq_lane``), ``kvq16_ctrl`` and ``kvq16_top`` (designs/kvq16_*.json, signoff/kvq16_*.toml with
the specification's limits of the same names). Every change that only the derivative needs is selected by
``LANE_CHANNELS``, so that the 8-channel RTL elaborates as before: the routed DEFs, netlists and GDS of
release 1.2's three revisions are rebuilt at the derivative's commits and compared byte for byte
(``make layouts-1.2-check``, runs/layouts-1.2.sha256).

Size at the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the derivative at commit ecbf7d8 (``make VARIANT=kvq16 synth-LEVEL``), beside release 1.2's:

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - 8 channels (release 1.2)
     - 16 channels
     - over the estimate
   * - lane (each of 4)
     - 24,000
     - 27,843
     - 36,613 (12,419 flops)
     - 53%
   * - control
     - 20,000
     - 31,111
     - 31,118
     - 56%
   * - top, own logic
     - 10,000
     - 16,592
     - 16,598
     - 66%
   * - macro
     - 126,000
     - 159,075
     - 194,168
     - 54%

The lane grows by 8,770 cells, not twice: its arrays (128 residuals, 2 x 128 maxima), the landing buffer,
the stager and the drain keep their widths, and only the requantizer's channels, the scale units
(``LANE_CHANNELS / 2`` a cycle) and the packer double. Control differs only in the CAPABILITY constant. The
top's own logic is the 8-channel top's until the write stream's gathers grow (below): 22,767 cells then.

Outlines
~~~~~~~~

The floorplan stage derives a partition's width from its netlist when the settings give no outline: the cell
area as it stands after the scan swap, divided by the starting utilization, plus each SRAM with its halo
(2.16 um on three sides), over the core height of 246.24 um, plus the 2.16 um core margins, rounded up to the
1.728 um grid. Every partition keeps the height of 250.56 um, so the reserved M6 bands, the bus pins in them
and the top's bus channel and north margin stay as they are.

- Lane: 7,270.2 um2 of cells after the scan swap (6,052.4 at 8 channels) / 0.47 = 15,468.5 um2, plus
  5,084.0 um2 of SRAMs and halos (two 256x128 at 18.88 x 88.32, two 256x64 at 18.88 x 46.32) = 20,552.5 um2;
  / 246.24 = 83.47 um of core, 87.79 um of die, rounded up to 88.128 um (51 grid steps). The outline is
  88.128 x 250.56 um, against release 1.2's 77.76 x 250.56 um.
- Control: 4,691.4 um2 of cells after the scan swap (4,672.5 at 8 channels), 0.4% more, at the same 45%;
  the derivation gives the same width as at 8 channels, and control keeps release 1.2's frozen outline of
  67.392 x 250.56 um (flow/settings/kvq_ctrl.tcl, where the width was chosen one step wider than derived
  for its two macro columns).
- Top: the row, from west to east, is the port strip (8.64 um), control (67.392), a channel (10.368), four
  lanes of 88.128 with three channels between them, up to x = 470.016 um. The AXI unit, with the
  derivative's larger write gathers (below), has 4,757.2 um2 of cells at the floorplan; grown by 1.5 for the
  scan swap and repair and placed at 40%, its guide needs 67.70 um over the core height of 263.52 um, so the
  row, a halo, the guide and the core margin close at 540.96 um, 542.592 um on the grid. That is more than
  the 535.68 um that 2:1 asks, so the die is 542.592 x 267.84 um (2.03:1) and the AXI strip 72.58 um wide,
  against release 1.2's 535.68 x 267.84 um and 107.14 um. With the first pass's gathers of 16 words the
  unit needed 46.27 um and the 2:1 width won (runs/derivative-1.rst, attempt A). The lane pitch is 98.496
  um, so the top's M7 strap pitch (an eighth of it) is 12.312 um and its island columns (a quarter) 24.624
  um apart (flow/settings/kvq16/kvq_top.tcl).

``make VARIANT=kvq16 check-floorplan-LEVEL`` checks each outline as for the released levels; it passed at
all three (runs/derivative-1.rst).

Throughput and the write stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 16 channels the write bus is exactly full (section Throughput): a W beat must leave in every cycle of the
steady window. derivative/tb16.patch prints the workload window's cycles without a W beat and its R beats.
The first pass (runs/derivative-1.rst, attempt A) measured 274.12 cycles a page, with 8 idle W cycles in a
window of 2,193 and 2,058 R beats (93.8%). doc/derivative_throughput.rst traces them; two causes, both
fixed in the RTL and selected by ``LANE_CHANNELS``:

- The lane's drain lost a stream word at each page boundary: the next packed page's drain started in the
  cycle after the last read of the one before. Four lanes lose one W beat in 272 cycles. At 16 channels the
  next drain now starts in the cycle of the last read (``CHAINED`` in kvq_lane_pack).
- The write stream's credit loop had no slack: 16 credits against a loop of 16 cycles with no queuing.
  With 32 credits and 32-word gather buffers a lane (``GATHER_WORDS`` in kvq_pkg, 16 at 8 channels), the
  gathers hold the backlog while the bursts of four lanes and the scale stream queue on the full bus.

After both, the workload gives 272.00 cycles a page in the sign-off bench with no idle W cycle in a window of
2,176 and 2,062 R beats (94.8%). INT2 pages keep the figure within 272 (264 with one page in two INT2, where
the read bus is the full one); lookups held longer than the workload's and B responses that come late move
the window's ends (a commit waits for its last B and for every counted hit), and with them the figure, with
the write bus still busy in every cycle: 274.25 on another seed of the workload, 279 to 292 with 15 to 45%
of lookups held up to 30 cycles. doc/derivative_throughput.rst gives each run.

The credit loop, cycle by cycle from the lane's credit counter to the credit's return: 4 cycles in the lane
(counter, SRAM read, stream register, credit port register), 5 in the top (capture, gather, W register,
pending credits, credit register), and 7 for the burst's assembly and its credits' pacing, one a cycle:
16 cycles with no queuing, at 8 and at 16 channels. On a full bus a complete burst may wait up to 16 cycles
behind the order queue and one burst of each other source, so the loop's budget is 32 cycles at 16
channels, which 32 credits cover. A register added on the stream or the credit wire for timing adds a cycle
each; the lane's buffer and credits would then grow by a burst, to 40 words. At 8 channels a lane needs
0.49 words a cycle and 16 credits in 32 cycles give 0.5, so the released sizes stand. The scale stream keeps
16 words and control's 16 credits (it needs 0.24 words a cycle). The cost is at the top: its own logic goes
from 16,598 to 22,767 synthesized cells (4,119 more flops, 4,096 of them the gathers' words).

Held read latency
~~~~~~~~~~~~~~~~~

A page alone on an idle lane, its R beats held until all 33 bursts are requested, is offered for commit
802 edges (INT4) and 674 (INT2) after R resumes at 16 channels, against 1,074 and 946 at 8:
``274 + 256 / LANE_CHANNELS + 4096 / LANE_CHANNELS + words``, with 256 words for INT4 and 128 for INT2. The
derivative is 272 edges faster, 256 in requantization and 16 in the scale steps. derivative/tb16.patch holds
both figures exactly, and a back-to-back page period of 257 edges; doc/derivative_latency.rst derives them
stage by stage and ``make kvq16-bench-test`` shows each check stopping one edge lower. The two changes above
leave all three figures as they were (``make kvq16-latency-report`` at 6c3da5e).

The lane's datapath
~~~~~~~~~~~~~~~~~~~

The residual and maximum arrays are read and written 16 channels at a time between the four SRAMs. The
lane keeps release 1.2's floorplan, now 10.4 um wider: the two INT8 buffers mirrored against the west edge
with their pins facing east, the two packed buffers against the east edge facing west, the requantizer
and its arrays in the column between them, the read bus, job, credit and write stream pins on the east
edge in the reserved M6 bands and the maxima link on the west. The INT8 words come in from the east pins
and go west to the INT8 buffers, the requantizer reads them back eastwards 16 channels a cycle, and the
packed words go on east to the packed buffers and the stream pins, so each datapath crosses the column once.
Each channel's residual loop stays 8 cycles (8 groups of 16 channels), and the lookup response 4 cycles.

At global route the derivative lane's congestion map (runs/pictures/kvq16_lane_congestion.png) has 8,897 of
67,606 gcells over their room on some layer, the fullest at 233%, against 8,102 of 59,704 and 256% for
release 1.2's lane; M6 is 48.1% used (the reserved bands counted as used) with no gcell over, and the lane
routed with no violation. Placed timing at SS, with scan flops, clock gates, 5% derates and 27 ps of
uncertainty, was +46.4 and +44.6 ps at the lane (attempts A and B of runs/derivative-1.rst), +45.0 at
control and -18.9 and -20.8 at the top, all within 5% of the period, so the first pass called for no change
of the RTL for timing. Attempt B's lane map (9,113 gcells over, fullest 213%, M6 48.1%) matches attempt A's.

Power
~~~~~

The lane's grid is release 1.2's: rails on M1 and M2, M5 straps 5.4 um apart, M6 strap pairs between the
reserved bands, the supply pins on the M6 pairs, and M5 straps over every SRAM to its M4 pins. The lane
draws more at 16 channels, but most of its current is the SRAMs' (25.8 of 35.9 mW at bench activity, at the
[power] figures of 4 and 2.5 mW a macro), so the drop rises little: the sign-off command's static analysis
gives 0.61% at the lane (0.56% at 8 channels) and 0.89% at control, against their 2%, and 0.62% at the top
against its 1% (runs/derivative-1.rst). No grid changed.

At bench activity (the workload run of each level's whole sign-off):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - derivative
   * - lane (each), control (mW)
     - 33.94, 26.23
     - 35.93, 26.74
   * - macro (mW)
     - 174.60
     - 186.43
   * - workload: simulated time, pages committed, energy
     - 9,320.9 ns, 50 pages, 1,627.4 nJ
     - 8,327.2 ns, 66 pages, 1,552.4 nJ
   * - energy per committed page
     - 32.5 nJ
     - 23.5 nJ

The derivative's workload also runs the back-to-back case (16 pages more) and idles less between its held
pages, so the two runs are not the same mix; the energy per page compares them as run.

Control
~~~~~~~

``kvq16_ctrl`` is a new layout of control's RTL with the derivative's package, on control's outline and with
its settings unchanged. Release 1.2's control layout could not be changed instead: synthesis folds the
CAPABILITY constant into the read data select, so the netlist differs from release 1.2's (31,118 cells
against 31,111), and release 1.2's routed control is the third revision, with the ECO and the metal-only
change, while the derivative is the base revision's function. A new run of the same stages costs eight
minutes. The throughput changes leave control's netlist as it was (its scale stream keeps 16 words).

The lane ECO at 16 channels
~~~~~~~~~~~~~~~~~~~~~~~~~~~

flow/eco_lane.tcl adds per channel a format-select buffer and inverter and six AO22 multiplexers with
their polarity inverters, and a few cells for the residual read and terms. doc/derivative_eco.rst counts
it section by section on the routed derivative lane (attempt A), with scratch copies of the script at 16
channels: 173 added cells with the released structure (32 format select, 117 multiplexers and inverters,
3 residual read, 21 residual terms), and about 175 once a reader that the script does not handle yet (an
AND3 whose A and C pins it groups apart) is taken in, against 80 at 8 channels and the limit of 150. A
structure of about 141 brings it within the limit: one format-select buffer and inverter for four
channels (BUFx4 and INVx3 at the group's adders, about 26 AO22 pins each), and the lane's island cells
taken as spares within 15 um. The closure makes the script take the channel count and these changes, and
shows the count on the routed derivative lane; the figures above are estimates from scratch runs. The two
ECO patches apply to the derivative's RTL, and the ECO bench passes on it at 16 channels
(``make kvq16-eco-bench``, 36 runs).

RTL freeze and outlines
~~~~~~~~~~~~~~~~~~~~~~~

The RTL of commit 6c3da5e is the derivative's RTL freeze; a later change is made only for a cause that a
run shows, and is recorded with it. Its outlines, for the limits' outline goals that follow:

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - area (um2)
     - synthesized cells
   * - ``kvq16_lane``
     - 88.128 x 250.56
     - 22,081
     - 36,633
   * - ``kvq16_ctrl``
     - 67.392 x 250.56
     - 16,886
     - 31,118
   * - ``kvq16_top``
     - 542.592 x 267.84 (2.03:1)
     - 145,327
     - 22,801 of its own

The first pass's runs call for no further change of the RTL by this plan's measure: placed timing at SS is
within 5% of the period at every level (lane +44.6, control +45.0, top -20.8 ps). Sign-off leaves the top to
the closure (runs/derivative-1.rst, attempts B and C): control's ``mx_req`` to lane 2 (-48.8 ps in attempt
C), three slew pins of the write stream's capture register behind a hold buffer, and, in attempt B's layout,
the AXI handshake inputs and the W data select, which the larger gathers widened. The handshakes and the
request are the flow's (hold repair on shared logic; a partition-to-partition wire whose capture clock pin
stands ahead); the W data select is the one path whose fix may be in the RTL (a W data register loaded a
cycle ahead), should it fail again. The layouts of the fabric reset's mend close the request's path with a
round of setup repair on control's routed layout (requests held to 440 ps there) and the slew pins with the
top's routed electrical repair: slack, electrical and flat timing pass on them (runs/fabric-reset.rst).

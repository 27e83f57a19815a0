Purine-KVQ integration notes
============================

Purine-KVQ is delivered as a hard macro (``kvq_top``, 535.68 x 267.84 um in ASAP7) that holds four lanes and a
control partition in one row. It comes with its GDS, LEF, per-corner Liberty, netlist, SPEF and SDC, and the
same views of both partitions, in a base and an ECO revision. This note lists what the chip must provide
around it. Ports, registers and their outcomes are in doc/interface.rst, and the floorplan is derived in
doc/plan.rst.

Hand-off
--------

The hand-off is built by the rules of flow/handoff.mk, which the Makefile includes. ``make handoff`` writes
both revisions, ``make handoff-base`` or ``make handoff-eco`` one of them. Each revision goes
to its own folder, ``$(HANDOFF_DIR)/base/`` and ``$(HANDOFF_DIR)/eco/`` (``HANDOFF_DIR`` defaults to
``build/handoff``). The base is read from the routed layouts in build/kvq_lane/, build/kvq_ctrl/ and
build/kvq_top/, the ECO from build/kvq_lane_eco/ and build/kvq_ctrl_eco/ around the same top layout, which
the ECOs leave unchanged. A revision whose layout or partition views are missing, or whose top was routed on
older partition views than the ones present, fails at its first check, and so does the ECO revision where an
ECO partition's LEF differs from the base's in its pins or in its metal and via obstructions (the lane ECO's
SLVT cells add implant shapes only). The failed revision's folder then has no SHA256SUMS file.

.. list-table::
   :header-rows: 1

   * - file, for each of ``kvq_top``, ``kvq_lane``, ``kvq_ctrl``
     - content
   * - ``LEVEL.gds``
     - layout, streamed from the routed DEF; the top's holds the same revision's partitions
   * - ``LEVEL.lef``
     - abstract with pins and obstructions
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing models, one per corner
   * - ``LEVEL.v``
     - routed netlist; the top's instantiates the partitions by module name
   * - ``LEVEL.spef``
     - extracted wires, for every corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the two modes
   * - ``kvq_top_ss.latency`` (and ``_tt``, ``_ff``)
     - mean clock arrival at the top's registers, per clock
   * - ``SHA256SUMS``
     - checksums of every file above; written last

The kit ships no layout for the SRAMs, so the partitions' GDS keep them as their LEF views, which a DRC or LVS
run of the chip must take as black boxes.

Pins
----

Every signal pin is on the die edge, on M4 along the west and east edges and on M5 along the south edge. The
north edge has no pins. The positions below are those of the first full pass (runs/route-2.rst), in um from
the south edge for the west and east edges and from the west edge for the south edge. The LEF of the revision
is the reference.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge, layer
     - span (um)
   * - lookup ports
     - ``lk0_*`` to ``lk3_*``
     - west, M4
     - 38.1 to 188.8
   * - page-table port
     - ``pt_*``
     - west, M4
     - 64.8 to 205.9
   * - AHB-Lite slave
     - ``ahb_*``
     - west, M4
     - 10.8 to 211.6, all but one pin above 201
   * - fabric clock and reset
     - ``hclk``, ``hrst_n``
     - west, M4
     - 203.1 to 203.2
   * - AXI4 read manager
     - ``axr_*``
     - east, M4
     - 2.2 to 226.1 (``axr_rdata`` 57.0 to 226.1)
   * - AXI4 write manager
     - ``axw_*``
     - east, M4
     - 2.3 to 237.0 (``axw_wdata`` 173.6 to 237.0)
   * - core clock
     - ``clk``
     - south, M5
     - 267.85, the centre of the edge
   * - core reset
     - ``rst_n``
     - south, M5
     - 331.4
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - south, M5
     - 2.2 to 468.6
   * - supplies
     - ``VDD``, ``VSS``
     - M7 straps over the die
     - see below

The west-edge ports face the attention engines and the fabric, and the east edge faces the HBM controller,
whose AXI4 budget of 355 ps assumes that it abuts the macro. The lookup and page-table budget of 440 ps allows
for engines across the die.

Routing over the macro
----------------------

The macro's LEF closes M1 to M7 over the whole die, so the chip routes over it on M8 and M9 only. Inside the
macro, each partition routes on M1 to M6 and leaves a third of M6 to the top as horizontal bands, which
carry the top's read bus over the row. The bands follow from flow/settings/partition.tcl (a share of 1/3 and
bands of at most 8.0 um) and the band rule in flow/floorplan.tcl:

- 250.56 um x 1/3 = 83.52 um of M6, in ceil(83.52 / 8.0) = 11 bands of 7.593 um
- band period 250.56 / 11 = 22.778 um, each band centred in its period between two M6 strap pairs
- band ``k`` (0 to 10) spans 7.593 + 22.778 ``k`` to 15.185 + 22.778 ``k`` um above a partition's lower edge,
  and 8.64 um higher in the macro (16.233 to 23.825 um for the lowest, 244.015 to 251.607 um for the highest)
- each band runs over the full width of every partition

The top keeps its own M6 straps out of the bands. A partition's own LEF keeps M6 open in its bands for the
top's use. Neither the bands nor the partitions' views concern the chip unless it times the macro
hierarchically.

Supplies
--------

``VDD`` and ``VSS`` are the macro's M7 straps, 0.544 um wide and 263.54 um long (2.151 to 265.689 um), one of
each net every 10.8 um, 50 of each. In the first full pass the VDD straps stood at x = 3.56 + 10.8 ``k`` um
(``k`` 0 to 49), each VSS strap 0.672 um west of its VDD strap. The LEF of the revision gives their places.
They land on the partitions' M6 strap pairs and on the top's own grid. The chip must join every strap with its
M8 grid, since the macro's drop was judged with every strap fed at the supply.

The static drop is limited to 3% of the supply per rail inside the macro, counted from the M7 pins. The top
takes 1% from its M7 straps down to the partitions' M6 pins, and each partition 2% from its M6 pins to its
cells. The chip's own drop down to the M7 pins comes on top of the macro's 3%. For the drop analysis a
``fakeram_256x128`` draws 4 mW and every other SRAM 2.5 mW, and sign-off took the lane at 35.7 mW and control
at 27.0 mW at TT.

Clocks and resets
-----------------

- ``clk`` is 1.125 GHz (888 ps) and ``hclk`` 500 MHz; the two are asynchronous to each other. In scan shift
  both run at 100 MHz with ``scan_en`` high.
- The macro's constraints take 27 ps of setup and 8 ps of hold uncertainty on every clock. The chip's clock
  jitter and skew to the macro's pins must fit within those figures.
- Each clock pin drives the macro's own tree. In the first full pass the mean arrival at the top's registers
  behind ``clk`` is 456 ps at SS, 346 ps at TT and 284 ps at FF, and behind ``hclk`` 133, 100 and 81 ps. The
  timing models carry the full spread as their clock tree paths (``clk`` 329 to 485 ps at SS). The chip
  balances the macro's clock pins against these figures, because the macro's port budgets count from that
  arrival.
- ``rst_n`` and ``hrst_n`` may be asserted asynchronously; the macro synchronizes their release. Each must be
  held low for at least 32 ``clk`` cycles and 8 ``hclk`` cycles, whether alone or together.
- The HBM controller's side of both AXI4 interfaces shares ``rst_n``. The managers keep no record of
  transactions across a core reset, so stale R beats or B responses after it would be taken for new ones.
- The AXI4 controller must return R data in request order; the read manager uses a single ID.

Timing models and constraints
-----------------------------

Each level has a Liberty model at three corners, written from its routed layout with extracted wires and
propagated clocks, one corner per session. With several corners in one session the fast model would take
the slow clock-to-output delays. The macro's models are written with the partitions' models of the same
corner and revision.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - use
   * - SS
     - 0.63 V, 100 C
     - setup
   * - TT
     - 0.70 V, 25 C
     - power, typical timing
   * - FF
     - 0.77 V, 0 C
     - hold

The SRAMs have a single typical view, which every corner reads with twice the cell derate (10% against 5%).
The models describe functional mode (``scan_en`` held at 0) and carry no input drivers, so that the chip's
own drivers are counted once. Path exceptions with ``-through`` or ``-to`` are left out of a model, which can
make it tighter than the macro.

One SPEF serves all three corners. The kit has a single set of extraction rules, with one density model and no
corner of its own, so an extraction at another corner would give the same file. The macro's SPEF covers the
top's own nets only. The partitions' wires are in ``kvq_lane.spef`` (for ``u_lane0`` to ``u_lane3``) and
``kvq_ctrl.spef`` (for ``u_ctrl``), read by instance path for flat timing. A SPEF whose second line says
``extracted despite connection faults`` comes from a layout that the router left with shorts or opens.

The SDC files are the constraints that the macro was signed off with. ``LEVEL.func.sdc`` holds the functional
mode and ``LEVEL.shift.sdc`` scan shift, where ``scan_en`` is held at 1 and every clock is 10 ns. Port delays
count from the mean clock arrival at the level's registers, which the files take from the sign-off tool's
``sdc.tcl`` (``at_mean_arrival``). The macro's budgets at its pins:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input and output delay
     - driver, load
   * - ``axr_*``, ``axw_*``
     - ``clk``
     - 355 ps
     - BUFx4, 5 fF
   * - ``lk*``, ``pt_*``
     - ``clk``
     - 440 ps
     - BUFx4, 10 fF
   * - ``ahb_*``
     - ``hclk``
     - 1.0 ns
     - BUFx4, 10 fF
   * - ``scan_*`` in functional mode
     - ``clk``, and ``hclk`` for chain 9 and ``scan_en``
     - 100 ps, held still by the tester
     - BUFx4, 5 fF
   * - every port in shift
     - both, at 10 ns
     - 3.0 ns
     - BUFx4, 5 fF

``rst_n`` and ``hrst_n`` reach only their synchronizers, and their release is bounded by one core period. The
chip must not time them against a clock edge.

Attention engines
-----------------

- ``rst_n`` also resets the engines' lookup clients and the page-table client. The tracker is empty after a core
  reset, so an engine must abandon every hit and every outstanding lookup before the reset ends. A hit kept
  across the reset would not be counted, and its page could be committed and reused while it is read.
- An engine that gets ``retry`` may repeat the same lookup at any later cycle. Retry is answered when the
  page's reader count is at its maximum (15) or, in the base revision, when the page's commit has issued.
- Every lookup that answered ``hit`` must be followed by exactly one release of the same page from the same
  engine, after the engine has finished reading the old page.
- Responses come exactly four cycles after the request is accepted and cannot be stalled.

Software
--------

- A descriptor is pushed by writing DESC_LO and then DESC_HI. A push when QUEUE_FREE is 0 answers ERROR and is
  discarded, so software reads QUEUE_FREE or handles the error.
- Software must not queue a source page again while it is still queued or in flight. The scheduler holds such a
  descriptor at the head of the queue until the earlier one retires.
- NOW is written by software; the age of a page is ``NOW - birth`` modulo 2^16.
- A failed page (an R or B error) is not committed; its descriptor is logged in ERR_LO and ERR_HI and raises
  ``ahb_irq`` when IRQ_ENABLE[0] is set.

Base and ECO revisions
----------------------

The two revisions have the same ports and the same constraints. Each revision's files form one set: the ECO
macro's GDS and models hold the ECO partitions, and views of the two revisions must not be mixed.

.. list-table::
   :header-rows: 1

   * - level
     - base
     - ECO
   * - lane
     - the residual carried from the token before is added as it is
     - on INT2 pages the carried residual is halved (shifted right by one bit, arithmetically) before it is
       added; INT4 pages are unchanged
   * - control
     - a lookup for a page whose commit has issued, or issues in the cycle of the compare, answers retry and is
       not counted
     - such a lookup answers miss; a commit is held for one cycle while a lookup for its page is in compare,
       and that lookup is then counted, so the commit waits for its release
   * - top
     - unchanged
     - unchanged, with the ECO partitions

The miss of the control ECO sends the engine to the page table, which may still give it the old mapping. The
page-table client must then know which engines read the old page after a miss, and must not reuse the source
frame before they are done. With the lane ECO, INT2 pages of the two revisions differ in their codes, and the
testbench selects the expected results with ``+eco_lane`` and ``+eco_ctrl``.

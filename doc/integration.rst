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
   * - ``LEVEL.func.CORNER.sdc``, ``LEVEL.shift.CORNER.sdc``
     - stand-alone constraints of the two modes, one file for each corner (``ss``, ``tt``, ``ff``); see
       Timing models and constraints
   * - ``kvq_top_ss.latency`` (and ``_tt``, ``_ff``)
     - mean clock arrival at the top's registers, per clock
   * - ``SHA256SUMS``
     - checksums of every file above; written last

The kit ships no layout for the SRAMs, so the partitions' GDS keep them as their LEF views, which a DRC or LVS
run of the chip must take as black boxes.

Pins
----

Every signal pin is on the die edge, on M4 along the west and east edges and on M5 along the south edge. The
north edge has no pins. The supplies are the macro's M7 straps over the die (see Supplies). The tables below
are generated from the LEFs of the hand-off (doc/integration_tables.rst, see Generated tables); the LEF of
the revision is the reference.

.. include:: integration_tables.rst
   :start-after: .. pins begin
   :end-before: .. pins end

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

``VDD`` and ``VSS`` are the macro's M7 straps over the whole die, which land on the partitions' M6 strap
pairs and on the top's own grid. Their widths, pitches and offsets below, with those of the partitions' M6
pins, are generated from the hand-off's LEFs. The chip must join every strap with its M8 grid, since the
macro's drop was judged with every strap fed at the supply.

.. include:: integration_tables.rst
   :start-after: .. supplies begin
   :end-before: .. supplies end

The static drop is limited to 3% of the supply per rail inside the macro, counted from the M7 pins. The top
takes 1% from its M7 straps down to the partitions' M6 pins, and each partition 2% from its M6 pins to its
cells. The chip's own drop down to the M7 pins comes on top of the macro's 3%. The power and drop figures of
the named sign-off run, and what each SRAM drew in it, are these:

.. include:: integration_tables.rst
   :start-after: .. power begin
   :end-before: .. power end

Clocks and resets
-----------------

- ``clk`` is 1.125 GHz (888 ps) and ``hclk`` 500 MHz; the two are asynchronous to each other. In scan shift
  both run at 100 MHz with ``scan_en`` high.
- The macro's constraints take 27 ps of setup and 8 ps of hold uncertainty on every clock. The chip's clock
  jitter and skew to the macro's pins must fit within those figures.
- Each clock pin drives the macro's own tree. The mean arrival at the top's registers behind each clock, in
  the hand-off's ``kvq_top_CORNER.latency`` files, is given in the table after this list. The timing models
  carry the full spread as their clock tree paths. The chip balances the macro's clock pins against these
  figures, because the macro's port budgets count from that arrival.
- ``rst_n`` and ``hrst_n`` may be asserted asynchronously; the macro synchronizes their release. Each must be
  held low for at least 32 ``clk`` cycles and 8 ``hclk`` cycles, whether alone or together.
- The HBM controller's side of both AXI4 interfaces shares ``rst_n``. The managers keep no record of
  transactions across a core reset, so stale R beats or B responses after it would be taken for new ones.
- The AXI4 controller must return R data in request order; the read manager uses a single ID.

.. include:: integration_tables.rst
   :start-after: .. clock arrivals begin
   :end-before: .. clock arrivals end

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

The SDC files hold the constraints that the macro was signed off with, in a form that the chip's timing
tools read on their own. ``LEVEL.func.CORNER.sdc`` holds the functional mode and ``LEVEL.shift.CORNER.sdc``
scan shift, where ``scan_en`` is held at 1 and every clock is 10 ns. The section Stand-alone constraints
tells how they are written and checked. The macro's budgets at its pins:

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

Stand-alone constraints
-----------------------

The project's own constraints (constraints/LEVEL.MODE.sdc) source the sign-off tool's SDC procedures
(sdc.tcl) by their install path for the port budgets and test the layout flow's environment variables, so
they are not delivered. The hand-off's files are written from them instead, by an OpenSTA session of each level, mode and corner
(flow/handoff_sdc.tcl, run by ``make handoff``). The session reads the hand-off's netlist and SPEF of the
level with the Liberty of that corner (the partitions' views at the top), reads the constraints as sign-off
does, with the clock tree built, outside the layout flow and with every clock propagated, and writes them
with ``write_sdc``. A file holds plain SDC commands: no ``source``, no test of the environment, no path of
this machine, and every port with its own delays.

Port budgets count from the mean clock arrival at the level's registers. The sign-off tool's procedures give each port delay
``-clock CLOCK -reference_pin PIN``, where ``PIN`` is the clock pin of the register whose arrival is nearest
the mean at the corner that the session has loaded. ``write_sdc`` keeps those words, and the reader's own
session takes the arrival at that pin from its propagated clock, so the budget follows the clock tree as in
sign-off. The register nearest the mean differs from corner to corner: in the release 1.0 hand-off,
``kvq_top``'s ``clk`` budgets refer to ``u_axi_write.g_gather[4].u_gather.g_word[12].word_n[58]$_DFF_P_/CLK``
at SS, ``u_axi_read.tag_entry[66]$_DFFE_PP_/CLK`` at TT and
``u_axi_write.g_gather[3].u_gather.g_word[8].word_n[9]$_DFF_P_/CLK`` at FF, and every level's ``clk`` budgets
change register between corners (only the top's ``hclk`` budgets keep one). Each level and mode therefore
comes as three files, one for each corner: time each corner with its own file. The files follow the hand-off's
SPEF. Sign-off extracts the layout with its own rules and picked other registers near the mean, so a budget's
reference in a file need not be the one in sign-off's report.

Each file starts with ``set_units -time ps -capacitance fF``: its figures are in the units of the kit's
libraries, and OpenSTA warns (STA-345) when a session has read libraries of other units first.

In scan shift, the kit's clock gates (``ICG*``) time their clock arc only under the condition
``(ENA) + (!ENA * SE)``. With ``SE`` held at 1 by case analysis OpenSTA then passes no clock edge through
the gate, and every register behind a gate goes without a clock: 14,136 of the lane's 23,441 endpoints in
the release 1.0 hand-off. The sessions that write and check the files read copies of the kit's sequential
libraries without that condition (scripts/clock_gate_arcs.awk, one condition removed from each of the ten
clock gate cells). A chip session that times scan shift needs the same copies, or the registers behind the
gates go untimed and a shift file's reference pin may have no clock.

``make handoff-sdc-check`` (``handoff-sdc-check-base``, ``handoff-sdc-check-eco``) shows that each file gives
the timing of the constraints it was written from. For every level, mode and corner of a revision, one OpenSTA
session reads the project's constraints and one reads the delivered file, each with nothing but the hand-off's
netlist, SPEF and Liberty (the kit's cells and SRAMs, and the partitions' views at the top). The two must
agree on the worst setup and hold slack, the counts of failing, timed and unconstrained endpoints, and the
worst setup and hold slack at every port: counts exactly and slacks within 0.001 ps. The sessions print slack
to 0.001 ps and the files carry six decimals of a ps, so two readings of the same constraints agree to the
last printed digit; every budget is a whole number of ps, so a changed budget moves the figures that it
reaches by a whole ps or more. A missing file or figure, a line that does not parse, or a session that stops
fails the check. ``make handoff-sdc-check-test`` shows it failing on two copies of delivered files, each with
one port budget changed by a sed script in tests/cases/handoff_sdc/: the lane's ``rb_valid`` input budget
raised from 230 to 830 ps (functional mode at SS), which the worst setup slack shows, and control's
``ahb_hwdata[3]`` hold budget raised from 0 to 20 ps (functional mode at FF), which only that port's hold
slack shows.

``make -j4 handoff-sdc-check`` at 06980d4, on the hand-off of release 1.0's layouts (those of ``make signoff
SIGNOFF_ARGS=--release`` at 9c41575, written by ``make handoff`` at the same commit), found all 36 pairs in
agreement, with no unconstrained endpoint in any session (runs/handoff-1.rst). Its worst slacks, the same
for the constraints and the delivered file:

.. list-table::
   :header-rows: 1

   * - revision
     - level
     - mode
     - SS setup / hold (ps)
     - TT setup / hold (ps)
     - FF setup / hold (ps)
   * - base
     - ``kvq_lane``
     - func
     - 35.80 / 27.24
     - 286.65 / 14.71
     - 368.42 / 8.32
   * - base
     - ``kvq_lane``
     - shift
     - 6474.56 / 27.24
     - 6543.74 / 14.71
     - 6580.42 / 8.32
   * - base
     - ``kvq_ctrl``
     - func
     - 6.66 / 8.52
     - 229.09 / 8.93
     - 271.73 / 3.52
   * - base
     - ``kvq_ctrl``
     - shift
     - 171.63 / 8.52
     - 302.78 / 8.93
     - 377.82 / 3.52
   * - base
     - ``kvq_top``
     - func
     - 37.86 / 26.68
     - 178.50 / 16.50
     - 250.05 / 2.92
   * - base
     - ``kvq_top``
     - shift
     - 357.77 / 26.68
     - 496.61 / 16.50
     - 571.45 / 2.92
   * - eco
     - ``kvq_lane``
     - func
     - 19.57 / 24.90
     - 266.09 / 14.63
     - 367.38 / 8.32
   * - eco
     - ``kvq_lane``
     - shift
     - 6470.93 / 24.90
     - 6542.61 / 14.63
     - 6579.38 / 8.32
   * - eco
     - ``kvq_ctrl``
     - func
     - 7.20 / 8.93
     - 219.98 / 8.68
     - 273.11 / 4.66
   * - eco
     - ``kvq_ctrl``
     - shift
     - 170.77 / 8.93
     - 301.27 / 8.68
     - 377.91 / 4.66
   * - eco
     - ``kvq_top``
     - func
     - 37.86 / 26.68
     - 178.50 / 16.50
     - 250.05 / 2.92
   * - eco
     - ``kvq_top``
     - shift
     - 357.77 / 26.68
     - 496.61 / 16.50
     - 571.45 / 2.92

These sessions time with the hand-off's SPEF, which the layout tool extracted, and sign-off extracts the
layout again with its own rules, so their slacks are not sign-off's: the lane's worst setup at SS is
+35.80 ps here and +42.7 ps at sign-off, and the same session on sign-off's SS extraction of the lane gives
+42.705 ps. The chip's timing of the macro follows the hand-off's SPEF.

Spare-cell islands
------------------

Islands of spare cells, named ``spare_island_<column>_<row>_...`` on a regular grid, are listed here from each
level's final DEF, with each island's centre and cells, once the layouts hold them.

.. include:: integration_tables.rst
   :start-after: .. islands begin
   :end-before: .. islands end

Generated tables
----------------

The tables of Pins, Supplies, Clocks and resets and Spare-cell islands are in doc/integration_tables.rst,
which scripts/integration_tables.py writes and which names the run that its figures come from. ``make
integration-notes RUN_NAME=... RUN_COMMIT=... RUN_COMMAND=...`` writes it after ``make handoff``, from the
hand-off's LEFs and latency files, the levels' final DEFs, the sign-off reports of the named run in
build/signoff/LEVEL/report.json (and each partition's power/instances.tsv there) and the SRAM additions of
signoff/LEVEL.limits.toml, which it checks against the run's macro power. The power figures are those at
the power corner that the reports name (``power`` check, ``total`` item), TT for this macro. The committed
file is release 1.0's: its hand-off and the reports of ``make signoff SIGNOFF_ARGS=--release`` at 9c41575.
``make integration-notes-test`` shows the script listing the islands of a small test DEF
(tests/cases/integration/islands.def) and stopping on SRAM additions that are not the run's.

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

Purine-KVQ integration notes
============================

Purine-KVQ is delivered as a hard macro (``kvq_top``, 535.68 x 267.84 um in ASAP7) that holds four lanes and a
control partition in one row. It comes with its GDS, LEF, per-corner Liberty, netlist, SPEF and SDC, and the
same views of both partitions, in three revisions: the base, the ECO revision and a third revision that
changes control in metal alone (see Revisions). This note lists what the chip must provide around it. Ports,
registers and their outcomes are in doc/interface.rst, and the floorplan is derived in doc/plan.rst.

Hand-off
--------

The hand-off is built by the rules of flow/handoff.mk, which the Makefile includes. ``make handoff`` writes
the three revisions, ``make handoff-base``, ``make handoff-eco`` or ``make handoff-metal`` one of them. Each
revision goes to its own folder, ``$(HANDOFF_DIR)/base/``, ``eco/`` and ``metal/`` (``HANDOFF_DIR`` defaults
to ``build/handoff``). Every revision keeps the base's top layout, which no change touched, around its own
partitions (``handoff_layout`` in flow/handoff.mk):

.. list-table::
   :header-rows: 1

   * - revision
     - lane
     - control
     - top
   * - base
     - build/kvq_lane/
     - build/kvq_ctrl/
     - build/kvq_top/
   * - ECO (``eco``)
     - build/kvq_lane_eco/
     - build/kvq_ctrl_eco/
     - build/kvq_top/
   * - third (``metal``)
     - build/kvq_lane_eco/
     - build/kvq_ctrl_metal/
     - build/kvq_top/

The files keep the module names in every folder, so the sign-off levels ``kvq_ctrl_metal`` and
``kvq_top_metal`` are the ``kvq_ctrl`` and ``kvq_top`` files of ``metal/``. The third revision's lane is the
ECO revision's. It is handed off in full all the same, from the same layout and by the same rules, so that
each folder is a whole set that the chip reads alone.

A revision whose layout or partition views are missing fails at its first check, and so does one whose top
was routed on older partition views than the ones present, or whose partition LEF differs from the base's in
its pins or in its metal and via obstructions, since the top was routed on the base's (the lane ECO's SLVT
cells add implant shapes only). A partition view older than its layout still serves where the stage that
wrote it recorded the layout's present content (``stamps/views_CORNER.done``): a stage that runs again and
writes the same layout byte for byte gives it a new time and keeps its views. The failed revision's folder
then has no SHA256SUMS file.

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

Partition views of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sessions read the top's routed database (build/kvq_top/final.odb) with the revision's partition
views linked beside it, so that the top's SPEF, LEF, models and GDS take the revision's partitions. Loading
the database replaces every library read before it with those that the database holds, the base's partition
LEFs that the top was routed on. Up to release 1.1 the ECO revision's top was therefore extracted and
abstracted on the base's lane and control LEFs, while its models took the ECO partitions' Liberty as they
should (runs/handoff-2.rst had left this open). The two lane LEFs differ only in the SLVT implant shapes of
the lane ECO's cells, which neither the extraction nor the top's abstract reads, and the ECO revision's top
SPEF, LEF, models and clock arrivals written on the ECO LEFs are the same, byte for byte, as those written on
the base's (runs/handoff-3.rst). flow/handoff_views.tcl, which now writes the top's SPEF as well as its views,
reads each partition LEF of the revision again after the database, as a library of its own, and moves every
partition instance onto it before it extracts or writes anything.

Each session of the top names in its log the partition views that it read, one line a view with the file
and its SHA-256 (``partition view: lef kvq_lane FILE sha256 ...``), and the master and timing view that each
partition instance is bound to (``partition master: u_lane0 kvq_lane lef FILE liberty FILE``): the SPEF and
view sessions, the stand-alone SDC sessions (flow/handoff_sdc.tcl) and the GDS stream, whose rule writes the
LEFs and GDS it passes. ``make handoff-views-check`` (``handoff-views-check-base``, ``-eco``, ``-metal``)
reads those logs (scripts/handoff_views_check.py). Each session must name every view that it needs (LEF and
Liberty of its corner for the views, LEF for the SPEF, LEF and GDS for the stream, Liberty for the SDC), each
from the revision's own folder, unchanged since it was read and with the content of the revision's own view:
the one in the revision's partition layout folder of the table above, or for a GDS the revision's own
stream. Every partition instance must be bound to those views. A view with another revision's content is
named as that revision's. ``make handoff-sdc-check`` checks its own sessions of the top the same way.
``make handoff-views-check-test`` runs the top's SS view session on folders of links, as the hand-off lays
them out, some turned to another revision's views by the cases in tests/cases/handoff_views/. The ECO
revision's own views pass; the base's views of both partitions fail on the lane's LEF and both timing views
as the base's, and on control's LEF, which is the same file in both revisions, by its folder; the third
revision handed the base's SS model of the lane fails on that model.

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
fabric synchronizer's assertion also reaches control's ``hclk`` flops through its clear arc, within the same
bound. The chip must not time them against a clock edge.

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
libraries, and OpenSTA warns (STA-345) when a session has read libraries of other units first. The next line
is ``set_operating_conditions -analysis_type on_chip_variation``. The files carry the specification's
variation as the constraints give it: 27 ps of setup and 8 ps of hold uncertainty on every clock, and 5%
derates, early and late, on cell and net delays (``set_timing_derate -early 0.95`` and ``-late 1.05``),
with 10% on the cell delays of the SRAMs, which have a typical view only. Those derates are early and late
ones for on-chip variation, the analysis that OpenSTA takes unless told otherwise and that sign-off sets, and
the line sets it for a chip tool whose default is another.

In scan shift, the kit's clock gates (``ICG*``) time their clock arc only under the condition
``(ENA) + (!ENA * SE)``. With ``SE`` held at 1 by case analysis OpenSTA then passes no clock edge through
the gate, and every register behind a gate goes without a clock: 14,136 of the lane's 23,441 endpoints in
the release 1.0 hand-off. The sessions that write and check the files read copies of the kit's sequential
libraries without that condition (scripts/clock_gate_arcs.awk, one condition removed from each of the ten
clock gate cells). A chip session that times scan shift needs the same copies, or the registers behind the
gates go untimed and a shift file's reference pin may have no clock.

``make handoff-sdc-check`` (``handoff-sdc-check-base``, ``-eco``, ``-metal``) shows that each file gives
the timing of the constraints it was written from. For every level, mode and corner of a revision, one OpenSTA
session reads the project's constraints and one reads the delivered file, each with nothing but the hand-off's
netlist, SPEF and Liberty (the kit's cells and SRAMs, and the partitions' views at the top). The two must
agree on the worst setup and hold slack, the counts of failing, timed and unconstrained endpoints, and the
worst setup and hold slack at every port: counts exactly and slacks within 0.001 ps. The sessions print slack
to 0.001 ps and the files carry six decimals of a ps, so two readings of the same constraints agree to the
last printed digit; every budget is a whole number of ps, so a changed budget moves the figures that it
reaches by a whole ps or more. Each session also reads back from the timer, through ``write_sdc``, the
clocks, uncertainties and derates that it holds. The two must hold the same ones, derates within 10^-6, and
each must hold the specification's: for every clock a setup and hold uncertainty at least the least that
signoff/LEVEL.limits.toml gives for the clock and mode, derates of cell and net delays of at most 0.95 early
and at least 1.05 late, and on every SRAM cell that the level uses 0.90 and 1.10 (``HANDOFF_DERATE`` and
``HANDOFF_TYPICAL_DERATE`` in flow/handoff.mk, the figures that the sign-off command's sdc check asks for). A
missing derate on an SRAM can leave every slack that the check compares unchanged, which the comparison of
slacks alone would pass. A missing file or figure, a line that does not parse, or a session that stops fails
the check. ``make handoff-sdc-check-test`` shows it failing on five copies of delivered files, each with one
line changed or taken out by a sed script in tests/cases/handoff_sdc/: the lane's ``rb_valid`` input budget
raised from 230 to 830 ps (functional mode at SS), which the worst setup slack shows; control's
``ahb_hwdata[3]`` hold budget raised from 0 to 20 ps (functional mode at FF), which only that port's hold slack
shows; the lane's late derate of its 256x64 SRAMs taken out and its early derate kept on cell delays alone
(both functional mode at SS); and control's hold uncertainty on ``hclk`` taken out (functional mode at FF).

``make -j4 handoff-sdc-check`` (its sessions at a73ab75, the comparison again at 075440e, flow/handoff_sdc.tcl
as at 3750de5), on the hand-off of release 1.1's layouts written by ``make handoff`` at 3750de5, found all 18
pairs of each revision in agreement, each with the specification's uncertainties and derates and with no
unconstrained endpoint (runs/handoff-3.rst). Its worst slacks, the same for the constraints and the delivered
file:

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
     - 33.69 / 28.79
     - 288.61 / 18.21
     - 375.13 / 8.48
   * - base
     - ``kvq_lane``
     - shift
     - 6471.94 / 28.79
     - 6546.63 / 18.21
     - 6587.13 / 8.48
   * - base
     - ``kvq_ctrl``
     - func
     - 15.87 / 13.56
     - 209.71 / 15.40
     - 266.60 / 10.39
   * - base
     - ``kvq_ctrl``
     - shift
     - 162.19 / 13.56
     - 325.65 / 15.40
     - 413.50 / 10.39
   * - base
     - ``kvq_top``
     - func
     - 15.28 / 31.77
     - 161.50 / 18.18
     - 237.74 / 10.54
   * - base
     - ``kvq_top``
     - shift
     - 343.62 / 31.77
     - 488.62 / 18.18
     - 571.03 / 10.54
   * - eco
     - ``kvq_lane``
     - func
     - 13.32 / 19.95
     - 261.06 / 14.89
     - 375.31 / 8.74
   * - eco
     - ``kvq_lane``
     - shift
     - 6471.61 / 19.95
     - 6546.77 / 14.89
     - 6587.31 / 8.74
   * - eco
     - ``kvq_ctrl``
     - func
     - 13.10 / 11.64
     - 209.68 / 15.40
     - 266.66 / 10.40
   * - eco
     - ``kvq_ctrl``
     - shift
     - 160.39 / 11.64
     - 325.71 / 15.40
     - 413.63 / 10.40
   * - eco
     - ``kvq_top``
     - func
     - 15.28 / 31.77
     - 161.50 / 18.18
     - 237.74 / 10.54
   * - eco
     - ``kvq_top``
     - shift
     - 343.62 / 31.77
     - 488.62 / 18.18
     - 571.03 / 10.54

The top's worst slacks are the same in both revisions: they are its own paths, from the AXI handshake inputs
into the top's registers. Its port slacks that run through a partition differ (433 of the 2,350 port figures
at SS), since each revision's sessions bind the partitions to that revision's models. The third revision's
figures of this run are left out: its control was a copy of the ECO revision's layout, standing in for the
layout of the metal-only change, and gave the ECO revision's figures.

Hand-off and sign-off timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off's worst setup at SS in functional mode is below sign-off's: at release 1.1, lane +33.7 against
+40.4 ps, control +15.9 against +26.9 ps and the top +15.3 against +18.3 ps (the hand-off of runs/handoff-2.rst
and of runs/handoff-3.rst alike; sign-off in the whole runs with ``--record`` of the lane and control at
eec6394 and of the top at 359533a, runs/release-1.1.rst). Both sessions read the same constraints with the
same clocks, the same 27 and 8 ps uncertainties, the same derates (5% early and late on cells and nets, 10%
on the SRAMs), on-chip variation analysis (sign-off sets it, and it is OpenSTA's own), propagated clocks,
recovery, removal and clock gating checks, and the SPEF read both before and after the constraints. What
the sign-off session has that the hand-off's lacks:

- Its own extraction. Sign-off extracts each level afresh with OpenROAD's extractor on a database that it
  rebuilds from the routed DEF, with the kit's rules and via cut resistances of its own (17.2 ohm for V1 to
  V3, 11.8 for V4 and V5, 8.2 for V6 and V7; build/signoff/LEVEL/parasitics/SS.tcl). The hand-off's SPEF is
  the layout tool's extraction of the routed database with the kit's rules alone, whose technology LEF gives
  no cut resistance (flow/spef.tcl). This is all of the difference in the partitions: the hand-off's
  constraints session of the base lane and control, run on sign-off's own SS SPEF of the runs above, gives
  sign-off's worst setup to the last digit, +40.439 and +26.862 ps, and the lane's worst hold at SS too
  (+30.182 ps).
- Its own reference pins. The port budgets count from the clock arrival at the register nearest the mean
  arrival, which the sign-off command's SDC procedures pick in each session. On the same SPEF, sign-off and
  the hand-off's OpenSTA session pick different registers at the top for ``clk``
  (``u_axi_write.g_ring[3].g_entry[2].entry_dst[13]$_DFF_P_`` and ``u_axi_write.axw_wdata[83]$_DFFE_PP_``).
  On sign-off's SPEF the hand-off's session gives the top +15.833 ps where sign-off gives +18.277, both on
  ``axr_rvalid``, and the next four ``clk`` ports of sign-off's list (``axw_awready``, ``axr_arready``,
  ``axw_bvalid``, ``axw_wready``) all come out 2.44 to 2.45 ps short of sign-off's slack. The delivered files
  carry the hand-off's picks, made on the hand-off's SPEF.
- The layout's database. Sign-off times the database of the routed DEF with its physical cells; the hand-off
  times the routed netlist, which has the same logic.

Chip integration should budget with the hand-off's figures, the smaller ones: the chip's timing of the macro
reads the hand-off's SPEF, models and stand-alone SDC, which give those figures, and the models were written
from the same layout tool's extraction. The sign-off figures judge the macro against its limits on sign-off's
own extraction and are not a margin that the delivered views show. These figures come from ``make
handoff-sdc-check`` at 075440e (runs/handoff-3.rst); the sessions on sign-off's SPEF are recorded there too.

Spare-cell islands
------------------

Islands of spare cells, named ``spare_island_<column>_<row>_...`` on a regular grid, are listed here from each
level's final DEF, with each island's centre and cells, once the layouts hold them.

.. include:: integration_tables.rst
   :start-after: .. islands begin
   :end-before: .. islands end

Generated tables
----------------

The tables of Pins, Supplies, Clocks and resets, Spare-cell islands and Third revision are in
doc/integration_tables.rst, which scripts/integration_tables.py writes and which names the run that its
figures come from. ``make integration-notes RUN_NAME=... RUN_COMMIT=... RUN_COMMAND=...`` writes it after
``make handoff``, from the hand-off's LEFs and latency files, the levels' final DEFs, the third revision's
control layout with its reports (``INTEGRATION_METAL``), the sign-off reports of the named run in
build/signoff/LEVEL/report.json (and each partition's power/instances.tsv there) for the levels of
``INTEGRATION_SIGNOFF_LEVELS``, and the SRAM additions of signoff/LEVEL.limits.toml, which it checks against
the run's macro power. A missing or unparsed input stops it without writing. The power figures are those at
the power corner that the reports name (``power`` check, ``total`` item), TT for this macro. The committed
file is release 1.1's: its hand-off and the reports of ``make signoff SIGNOFF_ARGS=--release`` at 8d436bb,
before the third revision; its tables are written with the third revision's layout and sign-off run. ``make
integration-notes-test`` shows the script listing the islands of a small test DEF
(tests/cases/integration/islands.def), writing the third revision's tables of a small control layout before
and after a change that takes two spares (tests/cases/integration/metal, expected as metal.expected), and
stopping on SRAM additions that are not the run's, on a missing masks report and on a summary that leaves out
a spare that the DEF uses.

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

Revisions
---------

The three revisions have the same ports and the same constraints. Each revision's files form one set: the
ECO and third revisions' macro GDS and models hold their own partitions, and views of two revisions must not
be mixed.

.. list-table::
   :header-rows: 1

   * - level
     - base
     - ECO
     - third (``metal``)
   * - lane
     - the residual carried from the token before is added as it is
     - on INT2 pages the carried residual is halved (shifted right by one bit, arithmetically) before it is
       added; INT4 pages are unchanged
     - the ECO revision's
   * - control
     - a lookup for a page whose commit has issued, or issues in the cycle of the compare, answers retry and is
       not counted
     - such a lookup answers miss; a commit is held for one cycle while a lookup for its page is in compare,
       and that lookup is then counted, so the commit waits for its release
     - the ECO revision's, and IRQ_ENABLE[1], which lets ``ahb_irq`` follow ERR_STATUS[1] (doc/interface.rst,
       "Third revision: IRQ_ENABLE[1]"); made in metal alone from spare cells on the ECO revision's layout
   * - top
     - unchanged
     - unchanged, with the ECO partitions
     - unchanged, with the third revision's partitions

The miss of the control ECO sends the engine to the page table, which may still give it the old mapping. The
page-table client must then know which engines read the old page after a miss, and must not reuse the source
frame before they are done. With the lane ECO, INT2 pages of the two revisions differ in their codes, and the
testbench selects the expected results with ``+eco_lane`` and ``+eco_ctrl``.

Third revision
~~~~~~~~~~~~~~

The third revision changes control's routed ECO layout in metal alone: no cell is added, removed, moved or
resized, and the new logic is built from spare cells. The tables below are generated
(doc/integration_tables.rst, see Generated tables) from control's layout of the third revision, its reports
``masks.rpt`` (the masks that the change remakes, against the ECO revision's layout), ``metal_summary.rpt``
(the spares that the change took) and ``scan_chains.rpt``, and from the final DEFs of that layout and of the
ECO revision's control. The masks to order again are those marked remade; every other mask of the macro is the
ECO revision's.

.. include:: integration_tables.rst
   :start-after: .. metal masks begin
   :end-before: .. metal masks end

A spare is used where one of its inputs is off its tie net (``spare_tie_lo`` at the ECO sites,
``spare_island_<column>_<row>_tie_lo`` at an island). The spares that the third revision took must be the
ones that the change's summary names, and none that the ECO revision used is freed, or the generator stops.
The cells left free at each island are those that a later change in metal can take.

.. include:: integration_tables.rst
   :start-after: .. metal spares begin
   :end-before: .. metal spares end

The spare flop that holds IRQ_ENABLE[1] joins control's ``clk`` chain, so that chain is one flop longer in the
third revision and its scan patterns one bit longer. The generator
stops unless the chains together grew by the spare flops that the change took.

.. include:: integration_tables.rst
   :start-after: .. metal chains begin
   :end-before: .. metal chains end

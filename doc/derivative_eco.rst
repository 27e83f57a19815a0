The ECOs on the 16-channel derivative
=====================================

This note covers the two ECO patches (eco/lane.patch, eco/ctrl.patch) on the 16-channel derivative: their
bench at 16 channels, and the size of the lane ECO when the derivative's lane is edited as the released lane
was. doc/plan.rst ("16-channel derivative") gives its summary. Nothing here changes an 8-channel file: flow/eco_lane.tcl, flow/eco.tcl,
scripts/eco_nets.py and the 8-channel settings are as released.

Bench at 16 channels
--------------------

Both patches apply to the derivative's RTL with no offset and no fuzz (``patch -p1`` without ``-s`` on a copy
of rtl/ and tb/, in the order that ``make kvq16-eco-sources`` uses: derivative/kvq16.patch, eco/lane.patch,
eco/ctrl.patch, then eco/tb.patch and derivative/tb16.patch on the bench).

``make kvq16-eco-bench`` runs every run of the three ECO levels' benches, the plusargs lists of
designs/kvq_lane_eco.json, kvq_ctrl_eco.json and kvq_top_eco.json, each distinct run once: 36 runs. Each
level keeps its design's mix of RTL. The design's ``build/eco/rtl`` files come from build/kvq16_eco/rtl and
its ``rtl/`` files from the derivative's base copy build/kvq16/rtl, so the lane level's runs see base control,
as ``+eco_lane`` expects, and control's runs see the base lane. scripts/bench_runs.py writes the file lists and
the run list from the designs. It stops on a file that no folder maps or that is missing. The runs go through
``simulate_bench`` of tools/tools.mk (four states, seed 1, ``+period_ns`` from the design's first clock),
three at a time (``KVQ16_ECO_BENCH_JOBS``). A run passes on exit 0 and one ``BENCH PASS`` line. A workload run
must also print ``FIGURE channels_per_cycle 16``, which the bench reads from CAPABILITY[7:0].

``make kvq16-eco-bench-test`` shows the judgement failing on the cases in tests/cases/kvq16_eco_bench: the
lane level with the derivative's requantizer without eco/lane.patch (``BENCH FAIL`` in ``eco_residual``), the
top with the repository's 8-channel package, under the derivative's bench (which stops at its reset check,
``register 000 reads 00200408, expected 00200410``) and under the released 8-channel ECO bench (which passes,
so that the judgement's own rule fails it: CAPABILITY reads 8), and a design that names a missing file. The
second case expected the judgement's message until the derivative's bench gained its reset check of
CAPABILITY, after which CI's run at b6cf80f failed the test on the changed message; the case now expects the
bench's message and the third case holds the judgement's rule.

Run at commit c4a67b7: ``make kvq16-eco-bench LAYOUT_THREADS=4 ROUTE_THREADS=4 TOOL_THREADS=4`` after
``rm -rf build/kvq16 build/kvq16_eco``, 26.8 s wall (patching included; the 36 runs took 25 s). All 36 runs
passed:

.. list-table::
   :header-rows: 1

   * - level (RTL)
     - runs
     - verdict
     - seconds a run
   * - kvq_lane_eco (ECO lane, base control)
     - workload, mixed, race, backpressure, errors, queue, core_reset, fabric_reset, both_resets,
       random_start, mixed ``+seed=2``, eco_residual; each with ``+eco_lane``
     - 12 PASS
     - 0.6 to 4.0
   * - kvq_ctrl_eco (base lane, ECO control)
     - the same ten, race ``+seed=3``, eco_tracker; each with ``+eco_ctrl``
     - 12 PASS
     - 0.9 to 3.7
   * - kvq_top_eco (both ECOs)
     - the same ten, eco_residual, eco_tracker; each with ``+eco``
     - 12 PASS
     - 0.5 to 3.0

The patched copy reports 16 in its CAPABILITY register. Each level's workload run printed
``FIGURE channels_per_cycle 16``, ``FIGURE cycles_per_page 273.00`` and a steady window of 2,184 cycles
with 8 cycles without a W beat. ``eco_residual`` covered 8,960 odd negative residuals, 10,240 clamped
residuals, 3,732 INT4 tokens kept whole and 884 first tokens. ``eco_tracker`` answered the lookups at
offsets -2, -1 and 0 (hit, miss, miss), the same with back-pressure, and ``commit_race``,
``issued_lookup``, ``retire_race`` and ``reuse`` passed.

Not covered: the sign-off command's bench runs these designs in Verilator. Its
``+verilator+rand+reset+2 +verilator+seed+5`` has no effect in this simulator, so ``random_start`` here
starts from unknown values in four states, not from random ones. No ECO level of the derivative exists yet
(designs/kvq16_*_eco.json), so the sign-off command's bench, coverage and mutation groups have not run on the
ECO revision at 16 channels.

The lane ECO at 16 channels
---------------------------

Finding D3 of the design review puts the lane ECO at about eight cells a channel, 80 at 8 channels and
about 160 at 16, against the limit of 150 added cells. The count below follows flow/eco_lane.tcl section by
section. The ECO stage (flow/eco.tcl, ``place_cell``) takes a free ECO-site spare, one whose inputs are all on
``spare_tie_lo``, within 15 um (``SPARE_REACH``) before it adds a cell. scripts/eco_count.py counts as added
only the names that the base layout lacks, fill aside. A spare taken is therefore not an added cell, and
neither would an island cell be.

At 8 channels
~~~~~~~~~~~~~

This is release 1.1's lane ECO (runs/route-6.rst, "The lane's ECO"; the ECO layout of the release run at
8d436bb; the build folder's final.def and final.v match runs/layouts-1.1.sha256). Its gates are listed in order of creation from the
``eco_cell_``/``eco_net_`` indices of build/kvq_lane_eco/final.def, and the spares used are found by their
pins:

.. list-table::
   :header-rows: 1

   * - section of flow/eco_lane.tcl
     - per channel
     - fixed, or dependent on the base
     - gates at 8
   * - format select
     - 1 BUFx2, 1 INV
     - none
     - 16
   * - multiplexers
     - 6 AO22
     - one inverter for each bit whose bit above has the other polarity (``polar``): 4 in channel 0, 1 in
       channel 7, 2 in each other channel
     - 48 + 17 = 65
   * - residual read ahead of the gating
     - none
     - one AO22 for each residual bit that repair reads apart from its addend, and an AND where the bit
       above has no net: all in channel 4
     - 3 (2 AO22, 1 AND3)
   * - residual terms ahead of the gating
     - none
     - for each bit with no net whose term another gate reads, the rebuilt terms and one AO22: channel 4
     - 3 (2 AND2, 1 AO22)
   * - all
     -
     -
     - 87 gates; 7 were ECO-site spares (3 AO22, 4 INVx1), so 80 added, as recorded

The eight per channel are the first two sections. The polarity inverters add about two a channel on a
synthesized adder, and the other two sections depend on what repair built on the routed base.

At 16 channels
~~~~~~~~~~~~~~

The derivative's routed lane of the first pass (runs/derivative-1.rst, attempt A: build/kvq16/kvq_lane, built by
``make VARIANT=kvq16`` at ecbf7d8; final.odb sha256 3037a908..., setup +67.7 ps and hold +5.15 ps in its
route summary; die 88.128 by 250.56 um). It was edited in a scratch folder by flow/eco.tcl with copies of
the two scripts that are not committed:

- scripts/eco_nets.py with the derivative's register positions in ``lane_model``: 16 channels, 8 groups,
  ``control[3].format`` at ``u_requant.control[30]`` and the token bits at 25 to 29 (an 11-bit control
  stage, against 12 bits at 8 channels). It found all 112 addends and the format on the routed netlist
  (8.9 s). Only three residual bits have a net of their own (``residual_read[0][6]``, ``[1][5]``, ``[6][4]``),
  where the 8-channel base had 30.
- flow/eco_lane.tcl with ``set channels 16`` and a line of counts after each section. In the last section,
  a reader that the script does not recognise is listed and passed over instead of stopping the ECO.

With the released structure the derivative's ECO stops in the last section:
``remap3807 (AND3x1_ASAP7_75t_R) reads part of the residual term of addend[0][5]``. The AND3 takes the term's
two nets on its A and C pins, and the script groups a reader's pins by their letter, which suits AO and AOI
pins (A1, A2, B1) but splits an AND gate's A, B and C. Counted past that reader:

.. list-table::
   :header-rows: 1

   * - section
     - per channel
     - dependent on the base
     - gates at 16
     - added
   * - format select
     - 1 BUFx2, 1 INV
     - none
     - 32
     - 32
   * - multiplexers
     - 6 AO22
     - 25 polarity inverters: 2 in each of 11 channels, 3 in channel 11, none in channels 0, 2, 13 and 14
     - 96 + 25 = 121
     - 117 (4 ECO-site INVx1 taken)
   * - residual read ahead of the gating
     - none
     - 3 cells
     - 3
     - 3
   * - residual terms ahead of the gating
     - none
     - 21 cells; ``remap3807`` not handled
     - 21
     - 21
   * - all
     -
     -
     - 177 (104 AO22, 42 INV, 16 BUFx2, 15 AND2)
     - 173, and about 2 more for ``remap3807``

So the derivative needs about 175 added cells with the released structure, not 160. That is about 11 gates
a channel: the 8 of D3, about 1.6 polarity inverters, and about 1.6 cells for the terms that synthesis folded into the
adder, which at 16 channels folded far more residual bits. The ECO stage's repair may add cells of its own
on top of that. At 8 channels it resized 119 cells and added none.

Two facts of the derivative's layout matter for what follows:

- All format-select gates stand at the format register. ``gate`` places a cell with inputs at the mean of
  its input drivers, so the location that the format section passes for each channel's adder goes unused.
  At 8 channels all 16 stand within a square of 1.6 um about (42.9, 103.1) um. Each drives a wire to its
  channel's six multiplexers, 3.3 to 10.9 fF in the release run's SPEF (build/kvq_lane_eco/final.spef) with
  2.2 fF of pins.
- The derivative's ECO site misses the adder. flow/spares.tcl centres the 22 ECO-site spares on the cells
  named ``u_requant.*``. Those are the requantizer's registers: at 16 channels their 1,771 cells are centred
  on (45.6, 61.1) um (the spare step's line in the derivative's layout log), near the residual store at
  (47.9, 57.0) um, while the new multiplexers spread over 39.5 to 49.4 um by 86.5 to 122.6 um,
  centred on (44.6, 102.4) um. Every ECO-site AO22 is 22.8 to 29.3 um from the nearest multiplexer, beyond
  the 15 um reach, and only the four inverters were taken. ``u_requant.group_3`` (the one-hot group select
  beside the adder) is centred at (47.5, 101.0) um.

A structure within 150
~~~~~~~~~~~~~~~~~~~~~~

The figures below are derived from the scratch count above: the same cells, in the same order and at the
places that ``gate`` gives them before legalization, on the same base. Island and ECO-site cells are assigned
by the stage's own rule, the nearest free cell of the kind within 15 um, in order of creation. These are
estimates. No ECO layout was built with this structure.

.. list-table::
   :header-rows: 1

   * - change
     - added cells
     - what it costs
   * - released structure at 16, with the AND reader handled
     - about 175
     -
   * - one BUF and one INV of the format select for each four channels, placed by ``gate_at`` at the
       centre of the group's addend drivers, as BUFx4 and INVx3
     - -24 (8 gates instead of 32)
     - each drives about 26 AO22 pins (about 10 fF) and the local wires of four adders. The kit's SS tables
       give BUFx4 45 to 105 ps and INVx3 53 to 131 ps of transition from 10 to 27 fF, under the library's
       320 ps. The format register's net goes from 32 loads to 8, and one leg per group reaches the adder
       instead of one per channel. The select gains one cell delay in the group's wire, which the ECO
       stage's setup repair must absorb (at 8 channels the edits took setup to -135.1 ps before repair and
       +12.34 ps after it).
   * - island cells (``spare_island_*``: mux for AO22, inv, buf) taken as spares within 15 um
     - about -10 (3 mux, 6 inv, 1 buf)
     - flow/eco.tcl's spare test must accept an island's tie net, and the island's tie net and cells must
       lose dont_touch first, as flow/eco_metal.tcl does. The islands used are no longer spare: the routed
       spare check (``make check-routed-spares-LEVEL``) must then accept the derivative's ECO layout with
       fewer free cells of those kinds near the adder. Within 20 um the count would be 18.
   * - all three
     - about 141
     - within 150 by about 9
   * - optional: the derivative's ECO site centred on ``u_requant.group_3*`` (``SPARE_NEAR`` in
       flow/settings/kvq16/kvq_lane.tcl)
     - -6 with today's 22 spares; -21 with 16 AO22, 12 INV, 4 AND2, 4 NAND2 and 4 NOR2
     - a new base layout of the derivative's lane, since the site is placed ahead of detailed placement;
       the 8-channel settings stay as they are. The site and the islands compete for the same new cells,
       so the two savings do not simply add.

Sharing by pairs of channels instead of fours saves 16, and with the islands that comes to about 151, so a
pair is not enough without the ECO site's move. Sharing the polarity inverters is not possible: each
inverts one addend net. Only one of the 25 has a net of the wanted polarity among the matches that
eco_nets.py finds, so reading an existing net would save one cell.

The recommended structure is the format select shared by four channels, the islands' AO22, INV and BUF
taken as spares, and the AND reader handled. That comes to about 141 added cells. Adding the ECO site's
move gives about 135, which leaves room for repair buffers.

What the closure must do
~~~~~~~~~~~~~~~~~~~~~~~~

flow/eco_lane.tcl takes ``set channels 8`` literally, scripts/eco_nets.py's lane model holds the 8-channel
register positions, and the 8-channel ECO layouts must stay byte for byte as released. So:

1. A derivative edit script beside the released one (for instance flow/kvq16/eco_lane.tcl), chosen by
   ``ECO_EDITS_kvq_lane`` under ``VARIANT=kvq16``. It holds the structure above and 16 channels, with the
   AND and NAND readers of a residual term taken as one group. A derivative lane model in
   scripts/eco_nets.py under its own level name (16 channels, 8 groups, format at ``control[30]``, token
   bits 25 to 29), so that the 8-channel nets.tcl is written as before.
2. Island cells as spares in flow/eco.tcl only under a setting that the derivative's lane settings alone set
   (the island tie net freed as flow/eco_metal.tcl does). ``make layouts-1.1-check`` must still pass, which
   shows that the 8-channel ECO layouts did not change.
3. The ECO levels of the derivative (designs and signoff configurations kvq16_lane_eco, kvq16_ctrl_eco and
   kvq16_top_eco) with the make rules that build ``build/kvq16/kvq_lane_eco`` from the routed derivative lane.
4. On the routed derivative lane: ``make VARIANT=kvq16 eco-count-kvq_lane`` within 150 added and 500 moved,
   the count of island and ECO-site spares taken in eco_summary.rpt, ``equiv-eco-kvq_lane`` against the
   patched derivative RTL (build/kvq16_eco/rtl), the stage's setup and hold after repair, the slew and load
   of the shared select nets in eco_electrical.rpt, the routed spare check on the ECO layout, and the sign-off
   of the derivative's ECO levels, with ``make kvq16-eco-bench`` for the patched RTL.
5. Control's ECO at 16 channels (flow/eco_ctrl.tcl) is not counted here. Its tracker does not depend on
   ``LANE_CHANNELS``, but its count was 128 of 150 at 8 channels and must be rerun on the derivative's control.

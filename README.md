# Purine-KVQ

Purine-KVQ is a KV-cache requantizer hard macro for a long-context inference accelerator, built in ASAP7 at
1.125 GHz. It reads aged INT8 pages of 32 tokens by 128 channels over a 512-bit AXI4 read manager, finds each
channel's absolute maximum, recomputes the E4M3 scales, requantizes with per-channel error feedback into INT4
or INT2, writes the packed page and its scales over a 256-bit AXI4 write manager and commits the new
descriptor on a page-table port. Four lookup ports let the attention engines keep reading the old page while
its page is in flight. The macro is a top level (`kvq_top`) with four identical lane partitions (`kvq_lane`)
and a control partition (`kvq_ctrl`), and 19 SRAMs.

The specification is [doc/plan.rst](doc/plan.rst) (data flow, budgets, floorplan, clocking) with
[doc/interface.rst](doc/interface.rst) (ports, registers, arithmetic, resets). Integration requirements are in
[doc/integration.rst](doc/integration.rst), the plan's review in [doc/design_review.rst](doc/design_review.rst),
the protocol models in [doc/model.rst](doc/model.rst) and the testbench in
[doc/verification.rst](doc/verification.rst). Run records are in [runs/](runs/).

## Status

### Interface: wait states after the fabric reset, and descriptor register reads

doc/interface.rst now says that after `hrst_n` alone a transfer taken at the first `hclk` edge waits at most
11 cycles for DESC_LO, DESC_HI and QUEUE_FREE and at most 16 for a register that crosses (10 and 15 at the
second edge), with the core half's release taking 3 cycles of the sum; and that DESC_LO and DESC_HI
accesses, reads included, take one data phase. The RTL is unchanged. runs/interface-waits.rst gives the
reading of the reset handshake and a scratch measurement at 441ee7f (200 transfers in a copy of the bench:
at most 16 and 11 wait states at the first edge, 15 and 10 at the second). Closed: both sentences. Open:
nothing of this change; the items listed below stay as they are. CI (`.ci/run` in a clean clone with an
empty HOME) passed 23 steps in 403 s at 768cf35.

### Fabric reset mend: every revision laid out again

The synchronized fabric reset asserts into control's fabric half at any time with respect to `hclk`, and an
edge that it cut could advance the descriptor FIFO's write pointer and keep its slot, so that the core half
drained a descriptor pushed four pushes earlier (doc/design_review.rst, R21). Control's FIFO now writes its
slot on every push at the place that the Gray write pointer gives, and the pointer has no binary copy, so
the one pointer bit that a push changes decides it alone (doc/plan.rst, "Clocks, resets and modes"). The
register crossing needed no change: its request, one flop, decides an access. No figure of
doc/interface.rst moved, and the locked bench passes unchanged. `make fabric-tear-bench` simulates the torn
edge (the write pointer seeing the reset an `hclk` edge after its slot) and `make fabric-tear-bench-test`
shows it failing on the RTL before the mend; both run in CI.

Every revision carries the change. Control and the top of the base revision and of the derivative are new
layouts, built from commit 15772b7; the ECO revision is the ECO stage on the new base control (144 cells
added, 2 moved, against 150 and 500), and the third revision the metal-only stage on the new ECO control
(no cell added, removed or moved; masks M2 to M4 and V1 to V3 remade). Both ECO scripts had to learn the new
base's gate forms (36e064f, 436d033), and a routed round of setup repair holds control's maxima requests to
the top's need (5c0de12), and the top's early leaves keep 20 ps of lead (15772b7). The lanes' layouts are byte for byte release 1.2's. runs/fabric-reset.rst records
the four attempts, the fix that was not taken and the figures.

| level | layout | sign-off | setup, hold (ps) | power | run |
|---|---|---|---|---|---|
| `kvq_lane` | release 1.2's, byte for byte | PASS | +40.4, +6.9 | 33.94 mW | whole run on the build of 7219bfb |
| `kvq_ctrl` | new | PASS | +15.3, +10.1 | 26.18 mW | whole run, layout of 5c0de12 |
| `kvq_top` | new | PASS | +21.4, +8.3; port skew 31.0 (at most 44.4) | macro 174.43 mW; IR 0.93% | whole run, 15772b7 |
| `kvq_lane_eco` | release 1.2's, byte for byte | PASS | +29.4, +7.4 | 34.03 mW | whole run, 5c0de12 |
| `kvq_ctrl_eco` | ECO stage on the new base: 144 added, 2 moved | PASS | +18.3, +10.1 | 26.19 mW | whole run, ab8e748 |
| `kvq_top_eco` | the new top with the ECO partitions | PASS | +21.4, +8.3 | macro 174.78 mW | whole run, ab8e748 |
| `kvq_ctrl_metal` | metal-only stage on the new ECO control: 0 added, removed or moved; masks M2 to M4, V1 to V3 | PASS | +18.3, +10.1 (the ECO revision's control: +18.3, +10.1) | 26.19 mW | whole run, 15772b7 |
| `kvq_top_metal` | the new top with the third revision's control | PASS | +21.4, +8.3 | macro 174.79 mW | whole run, db21639 |
| `kvq16_lane` | unchanged since the derivative's first pass | PASS | +28.4, +8.0 | 35.93 mW | whole run, e78fd14 |
| `kvq16_ctrl` | new | PASS | +30.7, +10.1 | 26.65 mW | whole run, e78fd14 |
| `kvq16_top` | new | no whole run; `--only slack,electrical` passes | +18.6, +9.7 | | `signoff run signoff/kvq16_top.toml --only slack,electrical`, 15772b7 |

Flat timing across the levels (func SS setup, FF hold; shift passes): base +2.85, +8.49 ps; ECO and third
revisions +5.54, +8.75 ps; derivative +13.07, +8.62 ps (its first pass: -41.82 ps). Scan shift passes on
every chain of the three revisions and the derivative; the four-state simulations, routed layout checks and
spare checks pass on the three revisions. The proofs pass: control's ECO netlist against the patched RTL,
the third revision's against its RTL. The top keeps 1,056 spares (3.87% of its 27,267 cells, every cell
within 27.6 um). CI (`.ci/run` in a clean clone with an empty HOME) passed 23 steps in 415 s at 68847d2.

![Routed macro of 15772b7: control and lanes 0 to 3 from west to east, the AXI strip on the east edge](runs/pictures/kvq_top_route_fabric.png)

Closed: the mend and its test; the constraints' and sign-off configurations' reset text; doc/interface.rst,
doc/plan.rst and doc/integration.rst made true of the result (and the register and reset sentences
corrected and completed); new layouts of control and the top for the base revision and the derivative; the
ECO stage and the metal-only stage run again on them, with their proofs, counts and mask comparison; the
whole sign-off runs listed above; flat timing, scan shift and the routed checks of the three revisions.

Open: the derivative top's whole sign-off run on these layouts (its pending rows);
the release run (`make signoff SIGNOFF_ARGS=--release` in a clean clone) and the hand-off of these layouts,
so that doc/integration_tables.rst and the hand-off still describe release 1.2's layouts; and, unchanged, the
top's setup target of +34.8 ps (+21.4 here) and its spare islands (signoff/pending).

Known weaknesses of this pass: the torn-edge bench emulates the one split that decides a push (the write
pointer a cycle late), not every split of the cut edge, and the crossing's case rests on the argument in
doc/plan.rst; control's ECO adds 144 cells against 150, and the ECO and metal-only scripts still recognise the
gate forms of the bases that they have met (the read select as an AO32 or as an inverter after an OA332, an
entry's commit select as its own net or folded into its count block) and stop on any other; the routed
round holds control's maxima requests to 440 ps in the layout alone, while sign-off keeps the budget of
220 ps, so the top's margin on them rests on the layout flow; the layouts moved by up to 60 ps at global
route from small changes of the netlist (runs/fabric-reset.rst, attempts 1 to 4).

### 16-channel derivative: first full pass

The derivative is the product that the specification planned: the base revision's function at
`LANE_CHANNELS` = 16, one page per 272 cycles per lane, twice release 1.2's throughput (doc/plan.rst,
"16-channel derivative"). Its levels are `kvq16_lane` (four copies), `kvq16_ctrl` and `kvq16_top`
(designs/kvq16_*.json, signoff/kvq16_*.toml). `make kvq16-sources` writes its RTL and bench into
build/kvq16 (derivative/kvq16.patch, derivative/tb16.patch), `make kvq16-layouts` lays out the three
levels into build/kvq16, and `make VARIANT=kvq16 TARGET` runs any layout, timing or sign-off target on it.
This is its first full pass, not a release; runs/derivative-1.rst records its three attempts. Its control
and top were laid out again with the fabric reset's mend (section above); the table below gives the first
pass. CI (`.ci/run`
from a clean clone with an empty HOME) passed 21 steps in 366 s at 53063fd, the derivative's benches among them.

Figures of the first pass (runs/derivative-1.rst; attempt B for the partitions, laid out at 6c3da5e, and
attempt C for the top, laid out at 868dfe2, both on the RTL of 6c3da5e, the derivative's RTL freeze):

| target | derivative | release 1.2 (8 channels) | run |
|---|---|---|---|
| `lane_page_cycles` at most 272, `bench_channels_per_cycle` at least 16 | 272, 16: met; no idle W cycle in the workload's steady window (274.12 with 8 idle at attempt A) | 521, 8 | whole run of `kvq16_top`, attempt C |
| lane: SIGNOFF | PASS; setup +28.4, hold +8.0 ps | PASS; +40.4, +6.9 ps | whole run of `kvq16_lane` on attempt B's layout, repeated in attempt C with the record compared |
| control: SIGNOFF | PASS; setup +26.8, hold +10.8 ps | PASS; +26.9, +9.1 ps (base) | whole run of `kvq16_ctrl`, as for the lane |
| top: SIGNOFF | FAIL on `slack` (-48.8 ps, control's `mx_req` to lane 2, 2 endpoints) and `electrical` (3 slew pins of the write stream's capture register, 0.333 against 0.32 ns); the other 27 checks pass, `levels` and `goals` included; hold +10.3 ps | PASS; +18.3, +10.5 ps | whole run of `kvq16_top`, attempt C |
| flat timing, func SS setup and FF hold | -41.82 ps (7 endpoints), +8.62 ps; shift passes | +1.75, +8.75 ps | `make VARIANT=kvq16 flat-timing`, attempt C |
| synthesized cells: lane, control, top's own | 36,633, 31,118, 22,801 (estimates 24,000, 20,000, 10,000) | 27,843, 31,111, 16,595 | attempt B |
| routed cells: lane, control, top's own | 45,607, 38,639, 35,437 | 35,622, 37,977, 26,979 | `make VARIANT=kvq16 cell-account-LEVEL`, runs/cell-account/kvq16 |
| outlines (um) | lane 88.128 x 250.56, control 67.392 x 250.56, top 542.592 x 267.84 (2.03:1) | 77.76, 67.392 and 535.68 wide | doc/plan.rst, "16-channel derivative" |
| IR drop: lane, control, top (shares 2, 2, 1%) | 0.61, 0.89, 0.62% | 0.56, 0.89, 0.93% | whole runs |
| macro power at bench activity, energy per committed page | 186.4 mW, 23.5 nJ (1,552.4 nJ over the workload's 66 pages; its mix differs from 1.2's) | 174.6 mW, 32.5 nJ | whole runs of the tops |

![Routed top of the derivative (attempt C, 868dfe2): control and lanes 0 to 3 from west to east, the AXI strip on the east edge](runs/pictures/kvq16_top_route_c.png)

Closed in this pass: the derivative's levels, sources and bench (`make kvq16-sources`, derivative/tb16.patch with
the held latencies exact at 802 and 674 edges, `make kvq16-bench-test`), the write path's two fixes at 16
channels (the lane's drain chained from page to page; 32 credits and 32-word gathers a lane), placed timing
within 5% of the period at every level, the outlines, the three levels placed, clock-tree built, routed
with scan chains (scan shift passes at every level) and streamed to GDS, whole sign-off runs in every mode
at all three levels, flat timing, the ECO patches on the derivative's RTL with the ECO bench passing at
16 channels (`make kvq16-eco-bench`), and the design review's rows D1 to D4.

Open, for the derivative's closure: the top's whole sign-off run on the layouts of the fabric reset's mend
(15772b7), where `kvq16_lane` and `kvq16_ctrl` sign off and the top passes `--only slack,electrical` (the first pass's setup miss at the top,
-48.8 ps, and its slew pins are gone there) and whose flat timing passes (+13.07, +8.62 ps); the lane ECO's
count on the routed derivative lane (the released script's structure would add about 173 cells against 150;
doc/derivative_eco.rst gives a structure of about 141, not yet run); the derivative's hand-off. These stand
in signoff/pending (setup-kvq16_top, eco-cells-kvq16_lane), and runs/derivative-1.rst lists
every failure of the first pass by class. The derivative is no release.

Known weaknesses of the first pass: the bench's figure is taken between the 8th and 40th commits, so lookups
that hold a commit at the window's ends move it (274.25 on another seed of the workload with no idle W
cycle, doc/derivative_throughput.rst), and the project's simulator and Verilator give windows 9 edges apart (not traced); the
32 credits cover the loop's worst case only without a register on the stream or credit wires; the lane
ECO's count of about 141 comes from scratch runs of the script, not from an ECO layout; the top's synthesis
reads the partitions' views that exist when its make starts (`make kvq16-layouts` keeps the order), and a
whole sign-off run reads the partitions' reports as they stand when it starts, so the top's run must
follow theirs.

Every change that the derivative needs is selected by `LANE_CHANNELS`; a clean build of the three
revisions at d498a1a gave routed DEFs, netlists and GDS byte for byte release 1.2's (`make layouts-1.2-check`:
24 files, runs/layouts-1.2.sha256). Releases 1.0 to 1.2 build from their commits (9c41575, 8d436bb,
d498a1a); since the fabric reset's mend, control and the top of every revision are laid out anew.

### Release 1.2

Release 1.2 adds a third revision: the ECO revision with IRQ_ENABLE[1] (eco/ctrl_metal.patch,
doc/interface.rst "Third revision: IRQ_ENABLE[1]"), made as a change in metals only on control's routed
ECO layout from its spare islands (`make eco-kvq_ctrl_metal`; doc/plan.rst "Spare cells"). Its levels are
`kvq_ctrl_metal` and `kvq_top_metal`, and `REVISION=metal` runs the project's checks on it.
Release 1.2 is signed off. `make signoff SIGNOFF_ARGS=--release` ran at commit fc461f7 in a clean clone
with no build folder and gave SIGNOFF PASS under the release bars at all eight levels (`kvq_lane`,
`kvq_ctrl`, `kvq_top`, the three ECO levels, `kvq_ctrl_metal` and `kvq_top_metal`), each figure within 2%
of runs/signoff.csv, and the project's checks passed on all three revisions; it took 167 minutes. The
hand-off of all three revisions was built from that run (runs/handoff-3.rst gives the hand-off's checks, first run on stand-in layouts,
and runs/release-1.2.rst their figures on the release run's), and
doc/integration_tables.rst was generated from it. The base and ECO revisions' routed DEFs and netlists
built at 1.2's commit are byte for byte release 1.1's (`make layouts-1.1-check`, runs/layouts-1.1.sha256);
releases 1.0 and 1.1 build from 9c41575 and 8d436bb. The commits after fc461f7 change only the hand-off's
comparison of partition views, the integration tables' reading of the mask and chain reports, the
records, and one make macro shared by the ECO and metal-only stages (the same commands; the metal stage
rerun at 3092e12 gave the same DEF, netlist and GDS); no layout or sign-off input. Since 1.2, GDS files are written without time stamps,
so one DEF always streams to the same bytes.

Open, as listed in signoff/pending, and unchanged from release 1.1: the top's setup target (+18.3 ps
against +34.8) and the top's spare islands (every cell within 30 um, 3.9% of its cells). No target of
release 1.2 is missed.

Known weaknesses of release 1.2: the metal-only script recognises only the ECO revision's gate forms
around IRQ_ENABLE (an AO33 next state, an OR3 hold term, an AO32 read-data select) and stops on any
other; the project's proof pairs the island flop with the RTL's bit 1 through a renamed copy of the
netlist, and the sign-off command's rtl check takes IRQ_ENABLE's registers as retimed, since no cell can
be renamed in metal; the change's least slack is `core_irq`'s input from `rst_n` (+14.4 ps at SS in the
flow's extraction, +158 before), where the reset tree's last inverter now also drives the island's AO22;
the flow's extraction (with the platform's via resistances) gives control +13.0 ps of setup where the
sign-off command's gives +24.5, and the hand-off's SPEF follows the flow's (doc/integration.rst); the
bench reads `ahb_irq`'s return after `hrst_n` against control's synchronized fabric reset, and does not
sweep a clear of ERR_STATUS[1] in the cycle of a failure that sets it; the mask comparison has no case of
a layer that the map names but cannot read.

Release 1.2 (runs/release-1.2.rst):

| target | ECO revision (1.1) | third revision (1.2) | run, commit |
|---|---|---|---|
| cells added, removed, moved, resized at control | 128 added, 10 moved against the base | 0, 0, 0, 0 against the ECO revision, fill included: met | release run at fc461f7 |
| spare cells used | none | 8 of 335 (island 0_8: flop, inv, aoi22, aoi21, nor2, mux; island 0_7: nor2, mux) | release run at fc461f7 |
| masks changed | | M2, M3, M4, V1, V2, V3 (per-layer XOR of the GDS files); V4 and up and every base layer unchanged: met | release run at fc461f7 |
| proof | EQUIVALENT to the patched RTL | EQUIVALENT to the third revision's RTL; the ECO netlist is not | release run at fc461f7 |
| control's setup and hold at sign-off | +24.4 / +8.7 ps | +24.5 / +8.7 ps (at least +19.4 / +3.7): met | release run at fc461f7 |
| top and flat timing | top +18.3 / +10.5 ps; flat +1.72 / +8.75 ps | top +18.3 / +10.5 ps; flat +1.75 / +8.75 ps: met | release run at fc461f7 |
| scan | control's clk chain 5,260 flops | 5,261 flops, one inversion more; scan shift passes on every chain: met | release run at fc461f7 |
| the clk leaf that takes the new sink (SS) | 40 sinks, 24.0 fF, slew 35.4 ps, spread 1.5 ps | 41 sinks, 25.2 fF, slew 37.2 ps, spread 2.7 ps | `make metal-report-kvq_ctrl` |

![The islands that the third revision took from, M1 to M4](runs/pictures/kvq_ctrl_metal_islands.png)

### Release 1.1

Release 1.1 is signed off. `make signoff SIGNOFF_ARGS=--release` ran at commit 8d436bb in a clean checkout
with no build folder and gave SIGNOFF PASS under the release bars at `kvq_lane`, `kvq_ctrl`, `kvq_top`,
`kvq_lane_eco`, `kvq_ctrl_eco` and `kvq_top_eco`, each figure within 2% of the records in runs/signoff.csv,
and the project's checks passed on both revisions; it took 125 minutes. The hand-off of both revisions and
doc/integration_tables.rst were then built from that run (runs/handoff-2.rst). The figures below were
recorded by whole runs on release 1.1's layouts (kvq_lane and kvq_ctrl at eec6394, kvq_top at 359533a, the
ECO levels at 0f35c34 and 3562eed) and matched by the release run (runs/release-1.1.rst). The commits after
8d436bb took out a hold repair option that no level set and reworded comments; rebuilt from the tree
stage with them, the lane, control and top layouts are byte for byte the released ones. Release 1.0
(below) builds from commit 9c41575.

Release 1.1 (runs/release-1.1.rst, runs/route-5.rst, runs/route-6.rst, runs/cell-account/1.1):

| target | release 1.0 | release 1.1 | run, commit |
|---|---|---|---|
| hold cells at the top, cell account | 8,747 (5,058 tree, 3,689 global route) | 1,688 (921 tree, 767 global route); at most 2,186 asked: met | cell account of the top of 359533a |
| the top's routed cells, spares aside | 33,367 | 25,923 (26,979 less 1,056 spares); at most 26,807 asked: met | as above |
| hold cells in each partition | lane 5,687, control 1,811 | lane 4,418, control 1,553: met | cell accounts of the layouts of eec6394 |
| control's hold at sign-off | +3.0 ps | +9.1 ps (at least +5 asked): met | whole run at eec6394 |
| setup at sign-off | lane +42.7, control +17.4, top +39.8 ps | lane +40.4, control +26.9, top +18.3 ps; the top's +34.8 asked is missed (signoff/pending) | whole runs at eec6394 and 359533a |
| flat timing, func and shift | +2.4 ps setup, +2.9 ps hold | +4.35 ps setup, +8.49 ps hold (ECO revision +1.72 / +8.75): met | `make flat-timing` at ec14bf4 |
| macro power at sign-off | 176.6 mW (lanes 4 x 34.32, control 26.28, the top's own 13.0) | 174.6 mW (lanes 4 x 33.94, control 26.23, the top's own 12.6): met | whole runs at eec6394 and 359533a |
| SLVT share | 0 / 21.1 / 0.8% | 0 / 22.2 / 1.0%: met | `make check-routed-LEVEL` on those layouts |
| ECO revision | lane 75 added, 4 moved; control 129 added, 12 moved | lane 80 added, 2 moved; control 128 added, 10 moved; both proved against the patched RTL | `make eco-count-LEVEL`, `make equiv-eco-LEVEL` at 0f35c34 and in the release run at 8d436bb |

![Routed macro of release 1.1 (359533a): control and lanes 0 to 3 from west to east, the AXI strip on the east edge](runs/pictures/kvq_top_route_1.1.png)

Release 1.1 rebuilt the top's clock structure at the causes of its hold cells: the scan chains are
stitched again along the clock tree after it is built, the read bus register takes early leaves
within the port skew limit, hold repair may take the kit's delay cells, and the routed
layout gets its own hold repair on extracted wires. Every level carries spare islands (doc/plan.rst,
"Spare cells"). Both ECO scripts run on the new bases: the lane's now rebuilds residual bits that
synthesis left without a net, and a gate that repair built on their terms. The routed cell account
(`make cell-account-LEVEL`), the stand-alone hand-off SDC with its check (`make handoff-sdc-check`) and the
generated integration tables (`make integration-notes`) are new.

Open, as listed in signoff/pending: the top's setup target (+18.3 ps against +34.8; four layouts in
runs/route-6.rst, limited by the hold repair on the AXI handshake inputs), the top's spare islands (every
cell within 30 um, 3.9% of its cells; within 20 um took 7%, runs/spares-1.rst).

### Release 1.0

Both revisions are signed off. `make signoff SIGNOFF_ARGS=--release` ran at commit 9c41575 in a clean
checkout with an empty build folder. It rebuilt every level of both revisions and gave SIGNOFF PASS under the
release bars at `kvq_lane`, `kvq_ctrl`, `kvq_top`, `kvq_lane_eco`, `kvq_ctrl_eco` and `kvq_top_eco`, each
figure within 2% of the record in runs/signoff.csv, and the project's checks passed on both revisions: scan
shift of every chain, four-state simulation of the RTL and the netlists, flat timing across the levels and
the routed layout checks. `make handoff` then wrote the hand-off of both revisions (30 files each). The release run took 109 minutes. The figures below were
recorded by the whole runs at 7c9dc50 (base, from an empty build) and e160b21 (ECO), which the release run
matched; runs/release-1.rst has the records. signoff/pending was empty for release 1.0.

The RTL was frozen at commit c017112. Commit 58e9850 changed only the top's AXI counters, with the routed
top's timing report as its reason (runs/route-4.rst); the whole bench passed on it and the synthesized
netlist was proved equal to it. The ECO revision is the frozen RTL with eco/lane.patch and eco/ctrl.patch.

| target (specification) | base revision | ECO revision | run, commit |
|---|---|---|---|
| core clock 1.125 GHz (888 ps), SS with 5% OCV, 27 ps setup uncertainty | sign-off: lane +42.7 ps, control +17.4 ps, top +39.8 ps; flat timing +2.4 ps | sign-off: lane +29.4 ps, control +18.0 ps, top +39.8 ps; flat timing +6.7 ps | release run at 9c41575; recorded at 7c9dc50 (base) and e160b21 (ECO), runs/release-1.rst |
| hold at FF, 8 ps uncertainty | sign-off: lane +8.1 ps, control +3.0 ps, top +3.8 ps; flat timing +2.9 ps | lane +8.3 ps, control +2.9 ps, top +3.8 ps; flat timing +2.9 ps | as above |
| fabric clock 500 MHz, scan shift 100 MHz | met at every level's sign-off in both modes | met at every level | as above |
| one page per 272 cycles per lane at 16 channels a cycle (`cycles_per_page x channels_per_cycle / 16`) | 521 cycles at 8 channels: 260.5 | 260.5 | testbench `+test=workload` in each top's sign-off, as above |
| channels per lane cycle 8 to 16 | 8 (`LANE_CHANNELS`, nearest the 24,000-cell lane estimate) | 8 | runs/synthesis.rst |
| cells: lane 24,000, control 20,000, top 10,000 (estimates) | synthesis 27,843, 31,111, 16,577; routed 36,593, 37,984, 33,367 | routed lane 36,668, control 38,113 (the top is the base's) | as above; runs/release-1.rst |
| starting utilization: lanes 47%, control 45% | 48.8%, 45.9% | unchanged | place-1 at 30658c1 (runs/placement-1.rst), `make check-floorplan-LEVEL` |
| SLVT at most 28% of cells | routed, fill and taps left out: lane 0%, control 21.1%, top 0.8% | lane 0.3%, control 21.1%, top 0.8% | `make check-routed-LEVEL` in the run above |
| partitions route to M6 with a third of M6 left to the top; the top to M7 | 11 bands of 7.59 um, 83.52 of 250.56 um; partitions to M6, top to M7 | unchanged (the ECO LEFs differ from the base's only in implant shapes) | `make check-routed-LEVEL`, `make handoff-eco` |
| channels between partitions at most 12 um, die about 2:1 | 10.368 um; 535.68 x 267.84 um (2.00:1) | unchanged | place-3 at 6193a43 (runs/placement-2.rst) |
| static IR drop 3% per rail (1% top, 2% partitions) | passed at every level | passed at every level | release run at 9c41575; recorded at 7c9dc50 (base) and e160b21 (ECO), runs/release-1.rst |
| power (sign-off, bench activity) | lane 34.3 mW, control 26.3 mW, macro 176.6 mW | lane 34.4 mW, control 26.3 mW, macro 176.9 mW | release run at 9c41575; recorded at 7c9dc50 (base) and e160b21 (ECO), runs/release-1.rst (runs/signoff.csv) |
| ECOs: at most 150 cells added, 500 moved per partition | | lane 75 added, 4 moved; control 129 added, 12 moved | `make eco-count-LEVEL`, runs/release-1.rst |

Closed: the specification and interface, the review table R1 to R20, the Murphi models (`make model`), the
testbench with its twelve runs on the base RTL and the directed runs of both ECO revisions, coverage and the
mutation check (the survivors argued unobservable in doc/verification.rst, the same on both revisions), the
sign-off of every level of both revisions, flat timing, the routed SLVT share of every level, content-based
dependencies of every layout stage and of the ECO stage, both ECOs with their proofs (directly and through the
patched synthesis) and cell counts, the hand-off of both revisions (`make handoff`), the congestion maps of
the top before and after the partitions' pin change, and CI (7 minutes in a rehearsal at e6fb69c).

Known weaknesses: the lane 21 mutant is killed only by a bound on the RTL's own latency; the testbench takes
different edge counts in the two simulators in `core_reset`; both ECO scripts find the nets of their RTL
signals by random simulation against a model of each signal, and the lane's recognises only the gate forms
that synthesis and repair built on release 1.1's base (it stops on any other reader of a residual term), so
a changed base needs both read again, with their `[frozen]` lists; a random simulation of every register
input over 2,048 states missed the lane ECO's first fault, which only the proof found; the early leaves'
lead grew by up to 11 ps from the tree stage's estimate to the routed top, so their 30 ps limit leaves
about 10 ps to the port skew limit; the ECO revision's flat timing passes by +1.72 ps; the scan reorder
removes the buffers that its re-stitch leaves without loads, but not a buffer ahead of them that then has
none.

## Building and testing

The test command is `make ci`; `.ci/run` runs its steps in groups side by side at pinned thread counts and prints a count. It runs the sign-off
command's lock, design, bench, mutation and coverage checks on every level, takes the lane through placement,
proves that netlist equal to the RTL, runs the early sign-off on every level, the floorplan and spare
checks with their own tests, and the cell account's test, runs the 16-channel derivative's short bench,
its bench test and its ECO bench, and runs the bench's fabric reset case on a torn edge with its test.

| target | what it does |
|---|---|
| `make synth-LEVEL` | synthesis of `kvq_lane`, `kvq_ctrl` or `kvq_top` into build/LEVEL/synth/ |
| `make place-LEVEL` | floorplan, scan swap, placement and stitching into build/LEVEL/ |
| `make cts-LEVEL route-LEVEL gds-LEVEL` | clock tree, routing with the repair on the routed layout, and GDS of a level |
| `make views-LEVEL`, `make spef-LEVEL` | a partition's LEF and per-corner Liberty, a level's SPEF |
| `make signoff-LEVEL` | the whole sign-off run of a level (also `kvq_lane_eco`, `kvq_ctrl_eco`, `kvq_top_eco`), after building it |
| `make signoff` | `make signoff-base`, `make signoff-eco`, then `make signoff-metal`: every level of the revision rebuilt to GDS (the ECO stage on the base partitions for the ECO revision, the metal-only stage on control's ECO layout for the third) and signed off whole, then the revision's scan shift, four-state, flat timing and routed layout checks |
| `make REVISION=eco CHECK`, `make REVISION=metal CHECK` | the scan shift, four-state, flat timing and routed layout checks of the ECO revision (build/LEVEL_eco) or of the third revision (the ECO lane, build/kvq_ctrl_metal and build/kvq_top_metal), each into folders with the revision's suffix |
| `make flat-timing` | flat timing across the levels, func and shift at SS and FF |
| `make scan-shift`, `make fourstate` | the scan shift simulation of every chain; the four-state simulation of the RTL (`fourstate-netlist-LEVEL` for netlists) |
| `make scan-shift-report-test`, `make scan-shift-splice-test` | control's scan shift shown failing on a chain report one flop short and on a missing one; a spare flop spliced into its clk chain, passing with the spliced report and failing with the one before the splice |
| `make equiv-LEVEL`, `make equiv-placed-kvq_lane` | equivalence of a netlist with the RTL |
| `make early-LEVEL`, `make bench-LEVEL` | the sign-off command's early and bench checks |
| `make model` | the Murphi models (needs the `rumur` package; not part of CI) |
| `make check-floorplan-LEVEL` | utilization, channels, SLVT, pin sides, macro orientation, M6 bands, scan chains |
| `make check-routed-LEVEL`, `make check-supplies-test` | the routed layout's SLVT share, pins, bands and chains; the supply check shown failing on a cut channel |
| `make check-spares-LEVEL`, `make check-routed-spares-LEVEL`, `make check-spares-test` | the spare islands of a placed or routed level: count, share of the cells, kinds, the farthest cell from each kind, ties; the check shown failing on its cases |
| `make eco-LEVEL`, `make eco-count-LEVEL`, `make eco-count-test` | the ECO stage on a routed partition and its cell count |
| `make equiv-eco-LEVEL`, `make equiv-eco-chain-LEVEL` | an ECO netlist proved against the patched RTL, directly or through the patched synthesis |
| `make cell-map-LEVEL`, `make congestion-map-LEVEL` | a placed level's cells by kind; the global route's congestion |
| `make cell-account-LEVEL` | a routed level's cells by kind and by the stage that added them, reconciled with the layout tool's count and the sign-off's placed_cells (also `kvq_lane_eco`, `kvq_ctrl_eco`, and `kvq_ctrl_metal`, which must hold the ECO revision's cells and names the spares that it connected) |
| `make cell-account-test` | the cell account shown failing on a cell of no kind, on a count that differs, on a cell added by a metal-only change and on a spare that drives a load with every input still tied |
| `make mask-compare-kvq_ctrl_metal` | every GDS layer of control's third revision against the ECO revision's, flattened: the masks remade, failing on a change outside M1 to M4 and V1 to V3 (build/kvq_ctrl_metal/reports/masks.rpt) |
| `make mask-compare-test` | the mask comparison shown failing on a missing file, a cut-short file, a layer outside the kit's map and a change on a held layer, and passing a change on M2 and V1 |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and stand-alone SDC (one a mode and corner) of the three revisions, base, eco and metal (`make handoff-REVISION` for one); `-j4` runs the SDC sessions side by side |
| `make handoff-sdc-check`, `make handoff-sdc-check-test` | each delivered SDC against the constraints it was written from, in OpenSTA on the hand-off's files, with the specification's uncertainties and OCV derates; the check shown failing on changed port budgets, a missing derate and a missing uncertainty |
| `make handoff-views-check`, `make handoff-views-check-test` | the partition views that each session of a revision's top read, named in its log, against the revision's own; the check shown failing on the top handed another revision's views |
| `make integration-notes RUN_NAME=... RUN_COMMIT=... RUN_COMMAND=...`, `make integration-notes-test` | doc/integration_tables.rst from the hand-off, the final DEFs, the third revision's reports and the named sign-off run's reports; the generator shown listing islands and the third revision's masks, spares and chains, and stopping on limits that are not the run's, a missing report and a summary that leaves out a used spare |
| `make eco-kvq_ctrl_metal`, `make eco-kvq_top_metal` | the third revision: the metal-only stage on control's routed ECO layout, its GDS, SPEF and views, and the top merged with it |
| `make equiv-metal-kvq_ctrl`, `make equiv-metal-test` | control's third revision proved against its RTL; the ECO revision's netlist shown not proved against it |
| `make metal-count-kvq_ctrl`, `make metal-count-test`, `make metal-report-kvq_ctrl` | no cell added, removed, resized or moved against the ECO revision, fill included; the count shown failing; timing of the clock leaf and the pins that the change touched, before and after, and its picture |
| `make layouts-1.1-check`, `make layouts-1.1-check-test` | the base and ECO revisions' routed DEFs and netlists against release 1.1's hashes (runs/layouts-1.1.sha256); the check shown failing on a changed hash. It passes on a build of fc461f7 or earlier; `make signoff` no longer runs it |
| `make layouts-1.2-check`, `make layouts-1.2-check-test` | the three revisions' routed DEFs, netlists and GDS against release 1.2's hashes (runs/layouts-1.2.sha256); the check shown failing on a changed hash. It passes on a build of d498a1a (clean clone); later commits lay out control and the top anew |
| `make fabric-tear-bench`, `make fabric-tear-bench-test` | the bench with the run `fabric_tear` (tests/fabric_tear/tear.patch): pushes cut by `hrst_n`, half with the descriptor FIFO's write pointer a cycle late; the run shown failing on the RTL before the fabric reset's mend |
| `make kvq16-sources`, `make kvq16-eco-sources` | the 16-channel derivative's RTL and bench (derivative/kvq16.patch, derivative/tb16.patch) in build/kvq16, and with the two ECO patches in build/kvq16_eco |
| `make kvq16-layouts`, `make VARIANT=kvq16 TARGET` | the derivative's partitions to GDS and views, then its top; any layout, timing, check or sign-off target of the table run on the derivative into build/kvq16 (`signoff-LEVEL` runs signoff/kvq16_LEVEL.toml) |
| `make bench-kvq16_lane` (also `kvq16_ctrl`, `kvq16_top`) | the sign-off command's lock, design, bench, mutation and coverage checks on a derivative level |
| `make kvq16-bench-short`, `make kvq16-bench-test`, `make kvq16-latency-report` | the derivative bench's workload and mixed runs at 16 channels; the bench shown stopping with each timing limit one edge lower and on the 8-channel RTL; the measured held latencies and back-to-back period beside the bench's limits |
| `make kvq16-eco-bench`, `make kvq16-eco-bench-test` | every run of the ECO levels' benches on the derivative's ECO copies at 16 channels; the judgement shown failing on a lane without the lane ECO, the 8-channel package and a missing file |

Required tools: the machine's `signoff` command (the project's sign-off, configured in signoff/), the
OpenROAD-compatible layout tools and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
OpenSTA (`sta`) for the hand-off's constraints, Verilator, Python 3 (3.11 or later) and Tcl. The synthesis,
layout, simulation and equivalence programs, their versions and which step each runs are listed in
[tools/README.rst](tools/README.rst).

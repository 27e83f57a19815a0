# Purine-KVQ

Purine-KVQ is a KV-cache requantizer hard macro for a long-context inference accelerator, built in ASAP7 at
1.125 GHz. It reads aged INT8 pages of 32 tokens by 128 channels over a 512-bit AXI4 read manager, finds each
channel's absolute maximum, recomputes the E4M3 scales, requantizes with per-channel error feedback into INT4
or INT2, writes the packed page and its scales over a 256-bit AXI4 write manager and commits the new
descriptor on a page-table port. Four lookup ports let the attention engines keep reading the old page while
its page is in flight. The macro is a top level (`kvq_top`) with four identical lane partitions (`kvq_lane`)
and a control partition (`kvq_ctrl`), and 19 SRAMs.

![Placed macro, 535.68 x 267.84 um: control and lanes 0 to 3 from west to east, the AXI strip on the east edge](runs/pictures/kvq_top_place.png)

The specification is [doc/plan.rst](doc/plan.rst) (data flow, budgets, floorplan, clocking) with
[doc/interface.rst](doc/interface.rst) (ports, registers, arithmetic, resets). Integration requirements are in
[doc/integration.rst](doc/integration.rst), the plan's review in [doc/design_review.rst](doc/design_review.rst),
the protocol models in [doc/model.rst](doc/model.rst) and the testbench in
[doc/verification.rst](doc/verification.rst). Run records are in [runs/](runs/).

## Status

The design is **not signed off**. The lane partition `kvq_lane` is signed off: its whole sign-off run gave
SIGNOFF PASS (runs/route-1.rst, commit 7d8094a). Control and the top are placed at full size with setup met
at SS; control's routing did not converge on its latest placement, and the top has no clock tree or routing
yet. Each open item is listed in [signoff/pending](signoff/pending).

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.125 GHz (888 ps), SS with 5% OCV, 27 ps setup uncertainty | lane routed and extracted: +46.7 ps; placed with ideal clocks: control +47.7 ps, top's own paths +22.3 ps | lane: runs/route-1.rst (7d8094a); runs/placement-1.rst, runs/placement-2.rst (6193a43) |
| hold at FF, 8 ps uncertainty | lane +6.7 ps; control and top not yet judged | runs/route-1.rst, 7d8094a |
| one page per 272 cycles per lane at 16 channels a cycle (`cycles_per_page x channels_per_cycle / 16`) | 521 cycles at 8 channels: 260.5 | testbench `+test=workload`, runs/signoff.csv |
| channels per lane cycle 8 to 16 | 8 (`LANE_CHANNELS`, nearest the 24,000-cell lane estimate) | runs/synthesis.rst |
| cells: lane 24,000, control 20,000, top 10,000 (estimates) | synthesis 27,843, 30,982, 16,556; placed lane 35,167 after the tree and routing | runs/synthesis.rst, runs/route-1.rst |
| starting utilization: lanes 47%, control 45% | 48.8%, 45.8% | runs/placement-1.rst (1bee236), 66c217e |
| SLVT at most 28% of cells | lane 5.7%, control 21.1%, top 4.0% at placement | runs/placement-1.rst, runs/placement-2.rst |
| partitions route to M6 with a third of M6 left to the top | 11 bands of 7.59 um, 83.52 of 250.56 um; lane routed to M6 | `make check-floorplan-kvq_lane`, runs/route-1.rst |
| channels between partitions at most 12 um, die about 2:1 | 10.368 um; 535.68 x 267.84 um (2.00:1) | runs/placement-2.rst, 6193a43 |
| static IR drop 3% per rail (1% top, 2% partitions) | lane 0.53%; control and top not yet analysed | runs/route-1.rst, 7d8094a |
| ECOs: at most 150 cells added per partition | lane +89 cells by synthesis; control: the patch's own logic is 21 cells (separate syntheses differ by re-optimization, see runs/synthesis.rst); the ECO scripts are not written yet | eco/*.patch |

Closed: the specification and interface, the review table R1 to R18 with their fixes, the Murphi models
(`make model`), the full RTL, the self-checking testbench with its twelve runs passing and the mutation check
passing on every level, placement of every level with setup met at SS, the lane's clock tree, routing, GDS
and whole sign-off. Open: control's routing (crowding beside its scale SRAMs) and whole sign-off, the top's
clock tree, routing and sign-off, flat timing across the levels, the scan shift and four-state simulations,
RTL freeze, and the two ECO scripts.

## Building and testing

The test command is `make ci`; `.ci/run` runs its steps one by one and prints a count. It runs the sign-off
command's lock, design, bench and mutation checks on every level, takes the lane through placement, proves
that netlist equal to the RTL, runs the early sign-off on every level and the floorplan checks with their
own tests.

| target | what it does |
|---|---|
| `make synth-LEVEL` | synthesis of `kvq_lane`, `kvq_ctrl` or `kvq_top` into build/LEVEL/synth/ |
| `make place-LEVEL` | floorplan, scan swap, placement and stitching into build/LEVEL/ |
| `make cts-LEVEL route-LEVEL gds-LEVEL views-LEVEL` | clock tree, routing, GDS and routed views of a partition |
| `make signoff-LEVEL` | the whole sign-off run of a partition |
| `make equiv-LEVEL`, `make equiv-placed-kvq_lane` | equivalence of a netlist with the RTL |
| `make early-LEVEL`, `make bench-LEVEL` | the sign-off command's early and bench checks |
| `make model` | the Murphi models (needs the `rumur` package; not part of CI) |
| `make check-floorplan-LEVEL` | utilization, channels, SLVT, pin sides, macro orientation, M6 bands, scan chains |

Required tools: the machine's `signoff` command (the project's sign-off, configured in signoff/), the
OpenROAD-compatible layout tools and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, Python 3 and Tcl. The synthesis, layout, simulation and equivalence programs, their versions and
which step each runs are listed in [tools/README.rst](tools/README.rst).

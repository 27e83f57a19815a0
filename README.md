# Purine-KVQ

Purine-KVQ is a KV-cache requantizer hard macro for a long-context inference accelerator, built in ASAP7 at
1.125 GHz. It reads aged INT8 pages of 32 tokens by 128 channels over a 512-bit AXI4 read manager, finds each
channel's absolute maximum, recomputes the E4M3 scales, requantizes with per-channel error feedback into INT4
or INT2, writes the packed page and its scales over a 256-bit AXI4 write manager and commits the new
descriptor on a page-table port. Four lookup ports let the attention engines keep reading the old page while
its page is in flight. The macro is a top level (`kvq_top`) with four identical lane partitions (`kvq_lane`)
and a control partition (`kvq_ctrl`), and 19 SRAMs.

![Routed macro, 535.68 x 267.84 um: control and lanes 0 to 3 from west to east, the AXI strip on the east edge](runs/pictures/kvq_top_route.png)

The specification is [doc/plan.rst](doc/plan.rst) (data flow, budgets, floorplan, clocking) with
[doc/interface.rst](doc/interface.rst) (ports, registers, arithmetic, resets). Integration requirements are in
[doc/integration.rst](doc/integration.rst), the plan's review in [doc/design_review.rst](doc/design_review.rst),
the protocol models in [doc/model.rst](doc/model.rst) and the testbench in
[doc/verification.rst](doc/verification.rst). Run records are in [runs/](runs/).

## Status

The design is **not signed off**. Every level has a routed database, a GDS and a whole sign-off report
(runs/route-2.rst). Both partitions give SIGNOFF PASS in their whole runs: the lane on the layout of commit
cce9b51, which the current scripts rebuild unchanged, and control on the layout of commit 7f576a0, after a
repair stage that mended ten slew violations on its routed layout (runs/signoff.csv). Control's routed
layout still misses the specification's SLVT share, by the project's own count (31.9% against 28%). The top
is routed but does not close: the router left 8,701 violations and sign-off reads setup 60 ps short at SS,
because the read bus pins sit at the ends of the partitions' east edges and the bus repeaters crowd the north
and south strips (runs/route-2.rst). Each open item is listed in [signoff/pending](signoff/pending).

The RTL is frozen at commit c017112, after the two fixes that the four-state simulation asked for (R19, R20 in
doc/design_review.rst).

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.125 GHz (888 ps), SS with 5% OCV, 27 ps setup uncertainty | lane +46.7 ps, control +41.8 ps, top -60.2 ps on 206 endpoints (sign-off, extracted); flat across the levels -53.1 ps | runs/route-2.rst |
| hold at FF, 8 ps uncertainty | lane +6.7 ps, control +7.3 ps, top +6.6 ps; flat +5.6 ps | runs/route-2.rst |
| fabric clock 500 MHz, scan shift 100 MHz | met in both modes at every level; flat shift mode +310 ps setup | runs/route-2.rst |
| one page per 272 cycles per lane at 16 channels a cycle (`cycles_per_page x channels_per_cycle / 16`) | 521 cycles at 8 channels: 260.5 | testbench `+test=workload`, runs/signoff.csv |
| channels per lane cycle 8 to 16 | 8 (`LANE_CHANNELS`, nearest the 24,000-cell lane estimate) | runs/synthesis.rst |
| cells: lane 24,000, control 20,000, top 10,000 (estimates) | synthesis 27,843, 31,155, 16,592; placed after routing: lane 35,167, control 38,931, top 49,742 of its own | runs/route-2.rst |
| starting utilization: lanes 47%, control 45% | 48.8%, 45.9% | runs/placement-1.rst, `make check-floorplan-LEVEL` |
| SLVT at most 28% of cells | routed, fill and taps left out: lane 6.3%, control 31.9% (missed; 21.1% at placement), top 19.2% | runs/route-2.rst |
| partitions route to M6 with a third of M6 left to the top; the top to M7 | 11 bands of 7.59 um, 83.52 of 250.56 um; partitions routed to M6, the top to M7 | `make check-floorplan-kvq_lane`, runs/route-2.rst |
| channels between partitions at most 12 um, die about 2:1 | 10.368 um; 535.68 x 267.84 um (2.00:1) | runs/placement-2.rst |
| static IR drop 3% per rail (1% top, 2% partitions) | lane 0.53%, control 0.88%, top 86% at repeaters in one channel that the drop analysis finds cut off (open) | runs/route-2.rst |
| ECOs: at most 150 cells added per partition | lane +89 cells by synthesis; control: the patch's own logic is 21 cells; the ECO scripts are not written yet | eco/*.patch |

Closed: the specification and interface, the review table R1 to R20 with their fixes, the Murphi models
(`make model`), the full RTL and its freeze, the self-checking testbench with its twelve runs, coverage (over 98%
of lines and branches at every level) and the mutation check in CI, routing and GDS of every level, the lane's
sign-off, flat timing across the levels, the four-state simulation of every level's RTL and netlist, and the
scan shift simulation of all 15 chains. Open: the top's routing congestion (8,701 router violations, 108 shorts and 1,260 M4 spacing markers in its GDS), its setup at SS
(-60.2 ps; -53.1 ps flat), the top's static drop in the channel between lanes 1 and 2, control's SLVT share, and
the two ECO scripts. The next pass gives the partitions' read bus pins the heights of the M6 bands and spreads
the halfway stage along its channel (runs/route-2.rst).

## Building and testing

The test command is `make ci`; `.ci/run` runs its steps one by one and prints a count. It runs the sign-off
command's lock, design, bench, mutation and coverage checks on every level, takes the lane through placement,
proves that netlist equal to the RTL, runs the early sign-off on every level and the floorplan checks with
their own tests.

| target | what it does |
|---|---|
| `make synth-LEVEL` | synthesis of `kvq_lane`, `kvq_ctrl` or `kvq_top` into build/LEVEL/synth/ |
| `make place-LEVEL` | floorplan, scan swap, placement and stitching into build/LEVEL/ |
| `make cts-LEVEL route-LEVEL gds-LEVEL` | clock tree, routing with the repair on the routed layout, and GDS of a level |
| `make views-LEVEL`, `make spef-LEVEL` | a partition's LEF and per-corner Liberty, a level's SPEF |
| `make signoff-LEVEL` | the whole sign-off run of a level, after building it |
| `make signoff` | every level rebuilt to GDS and signed off, then the scan shift, four-state and flat timing checks |
| `make flat-timing` | flat timing across the levels, func and shift at SS and FF |
| `make scan-shift`, `make fourstate` | the scan shift simulation of every chain; the four-state simulation of the RTL (`fourstate-netlist-LEVEL` for netlists) |
| `make equiv-LEVEL`, `make equiv-placed-kvq_lane` | equivalence of a netlist with the RTL |
| `make early-LEVEL`, `make bench-LEVEL` | the sign-off command's early and bench checks |
| `make model` | the Murphi models (needs the `rumur` package; not part of CI) |
| `make check-floorplan-LEVEL` | utilization, channels, SLVT, pin sides, macro orientation, M6 bands, scan chains |

Required tools: the machine's `signoff` command (the project's sign-off, configured in signoff/), the
OpenROAD-compatible layout tools and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, Python 3 and Tcl. The synthesis, layout, simulation and equivalence programs, their versions and
which step each runs are listed in [tools/README.rst](tools/README.rst).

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

The design is **not signed off**. The partitions were laid out again in this pass with their read bus and
maxima pins bit by bit in the reserved M6 bands (runs/route-3.rst). Both give SIGNOFF PASS on that layout
(runs/signoff.csv); control's hold of +3.0 ps leaves less than the 4 to 6 ps that flat timing has read
worse inside a block. The top was started on the new partition views and stopped at the flow's global route
gate: its overflow fell to 4 tracks on 3 gcell edges, but setup misses by 150 ps in clk (AXI write ready
inputs, slowed by hold buffers of the port hold margin) and 779 ps in hclk, not yet read. The top has no GDS
or sign-off run of this pass; its first pass's results stand in runs/route-2.rst. The ECO of the lane is
routed; control's is not closed. Each open item is listed in [signoff/pending](signoff/pending).

The RTL is frozen at commit c017112 (R19, R20 in doc/design_review.rst were its last fixes).

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.125 GHz (888 ps), SS with 5% OCV, 27 ps setup uncertainty | lane +42.7 ps, control +17.4 ps (sign-off); top -150.1 ps at global route | runs/route-3.rst, eedeec7 |
| hold at FF, 8 ps uncertainty | lane +8.1 ps, control +3.0 ps (sign-off) | runs/route-3.rst, eedeec7 |
| fabric clock 500 MHz, scan shift 100 MHz | met in both partitions' sign-off in both modes | runs/route-3.rst, eedeec7 |
| one page per 272 cycles per lane at 16 channels a cycle (`cycles_per_page x channels_per_cycle / 16`) | 521 cycles at 8 channels: 260.5, on both revisions | testbench `+test=workload`; sign-off runs signoff-8 and signoff-9 (runs/signoff.csv) at eedeec7, ECO benches at be84605 |
| channels per lane cycle 8 to 16 | 8 (`LANE_CHANNELS`, nearest the 24,000-cell lane estimate) | runs/synthesis.rst; synthesis of this pass at eedeec7 |
| cells: lane 24,000, control 20,000, top 10,000 (estimates) | synthesis 27,843, 31,111, 16,592 (159,075 in all, doc/plan.rst); routed lane 36,593, control 37,984 | runs/route-3.rst |
| starting utilization: lanes 47%, control 45% | 48.8%, 45.9% | place-1 at 30658c1 (runs/placement-1.rst), `make check-floorplan-LEVEL` |
| SLVT at most 28% of cells | routed, fill and taps left out: lane 0%, control 21.1% | runs/route-3.rst, `make check-routed-LEVEL` |
| partitions route to M6 with a third of M6 left to the top; the top to M7 | 11 bands of 7.59 um, 83.52 of 250.56 um; partitions routed to M6 | `make check-routed-LEVEL` |
| channels between partitions at most 12 um, die about 2:1 | 10.368 um; 535.68 x 267.84 um (2.00:1) | place-3 at 6193a43 (runs/placement-2.rst) |
| static IR drop 3% per rail (1% top, 2% partitions) | lane and control passed in their sign-off; top not judged since its channels were joined to M7 (86% in the first pass) | runs/route-3.rst |
| ECOs: at most 150 cells added, 500 moved per partition | lane 75 added, 6 moved; control 502 added (over) | ECO stage of 25d5cc8 run outside build/, `make eco-count-LEVEL`; not recorded in runs/ |

Closed: the specification and interface, the review table R1 to R20, the Murphi models (`make model`), the
RTL and its freeze, the testbench with its twelve runs on the base RTL and directed runs of both ECO
revisions on the patched RTL, coverage and the mutation check in CI (control 29 of 30 mutants caught), both
partitions' sign-off on this pass's layout (control's scan_en exceptions: 1,064 excepted endpoints, from 11,652), the partitions' routing with their bus pins in the bands, the routed
SLVT share of both partitions, control's SRAM clock feeds, content-based layout dependencies, and CI in
about 15 minutes. Open: the top's layout on the new partitions (the halfway stage still gathers at the ends
of its channel), its setup, IR drop, DRC, LVS and levels, flat timing on this pass, control's ECO, the
macro of both ECO partitions, and the hand-off and release. Lane mutants 12 and 21 have neither a killing
test nor an argument (doc/verification.rst).

## Building and testing

The test command is `make ci`; `.ci/run` runs its steps in groups side by side at pinned thread counts and prints a count. It runs the sign-off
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
| `make check-routed-LEVEL`, `make check-supplies-test` | the routed layout's SLVT share, pins, bands and chains; the supply check shown failing on a cut channel |
| `make eco-LEVEL`, `make eco-count-LEVEL`, `make eco-count-test` | the ECO stage on a routed partition and its cell count |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both revisions |

Required tools: the machine's `signoff` command (the project's sign-off, configured in signoff/), the
OpenROAD-compatible layout tools and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, Python 3 and Tcl. The synthesis, layout, simulation and equivalence programs, their versions and
which step each runs are listed in [tools/README.rst](tools/README.rst).

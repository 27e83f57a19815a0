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

The design is **not signed off**. In this pass the top was laid out again on the route-3 partitions and
routed with 0 violations in one detailed route call (runs/route-4.rst). Its whole sign-off run at commit
03d8865 gave SIGNOFF OPEN: 28 checks passed, setup, hold, IR drop, DRC, LVS, exceptions and mutants among
them, and only the levels check is open, because the top's RTL changed after the partitions' own whole runs.
The partitions are the layouts that gave SIGNOFF PASS in route 3. Run again on the changed testbench, the
lane gave SIGNOFF PASS with its power recorded anew (34.3 mW, from the bench's new cases); control's run was
stopped to leave the top its run, so control must run again before the top's levels check can pass. Both ECO partitions are laid out within the cell limits and pass the sign-off slack and
electrical checks. The lane ECO is proved equal to its patched RTL. Control's proof is undecided, and a
comparison traced that to a wrong net in its ECO (entry 28's commit select). Each open item is in
[signoff/pending](signoff/pending).

The RTL was frozen at commit c017112. Commit 58e9850 changed only the top's AXI counters, with the routed
top's timing report as its reason (runs/route-4.rst); the whole bench passed on it and the synthesized
netlist was proved equal to it.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.125 GHz (888 ps), SS with 5% OCV, 27 ps setup uncertainty | sign-off: lane +42.7 ps, control +17.4 ps, top +39.8 ps; flat timing +2.4 ps | lane and control runs/route-3.rst at eedeec7; top runs/route-4.rst at 6db2d61 and 03d8865, flat timing at 6db2d61 and 03d8865 |
| hold at FF, 8 ps uncertainty | sign-off: lane +8.1 ps, control +3.0 ps, top +3.8 ps; flat timing +2.9 ps | as above |
| fabric clock 500 MHz, scan shift 100 MHz | met at every level's sign-off in both modes | as above |
| one page per 272 cycles per lane at 16 channels a cycle (`cycles_per_page x channels_per_cycle / 16`) | 521 cycles at 8 channels: 260.5, on both revisions | testbench `+test=workload` in the top's sign-off at 6db2d61 (runs/signoff.csv), ECO benches at 710d9e1 |
| channels per lane cycle 8 to 16 | 8 (`LANE_CHANNELS`, nearest the 24,000-cell lane estimate) | runs/synthesis.rst |
| cells: lane 24,000, control 20,000, top 10,000 (estimates) | synthesis 27,843, 31,111, 16,577; routed lane 36,593, control 37,984, top 33,367 | runs/route-3.rst, runs/route-4.rst |
| starting utilization: lanes 47%, control 45% | 48.8%, 45.9% | place-1 at 30658c1 (runs/placement-1.rst), `make check-floorplan-LEVEL` |
| SLVT at most 28% of cells | routed, fill and taps left out: lane 0%, control 21.1%, top 0.8% | runs/route-3.rst, runs/route-4.rst, `make check-routed-LEVEL` |
| partitions route to M6 with a third of M6 left to the top; the top to M7 | 11 bands of 7.59 um, 83.52 of 250.56 um; partitions routed to M6, top to M7 | `make check-routed-LEVEL` |
| channels between partitions at most 12 um, die about 2:1 | 10.368 um; 535.68 x 267.84 um (2.00:1) | place-3 at 6193a43 (runs/placement-2.rst) |
| static IR drop 3% per rail (1% top, 2% partitions) | passed in the sign-off of every level | runs/route-3.rst, runs/route-4.rst |
| power | lane 34.3 mW, control 26.7 mW, macro 183.4 mW with the lane's earlier 35.9 mW (sign-off, bench activity) | lane at cc7e5ea, control at eedeec7, macro at 6db2d61 (runs/signoff.csv) |
| ECOs: at most 150 cells added, 500 moved per partition | lane 75 added, 4 moved; control 129 added, 24 moved | `make eco-count-LEVEL` at ed10a0e (runs/route-4.rst) |

Closed: the specification and interface, the review table R1 to R20, the Murphi models (`make model`), the
testbench with its twelve runs on the base RTL and directed runs of both ECO revisions, coverage and the
mutation check (control 29 of 30 and 20 of 20, lane 28 of 30 and 19 of 20 caught; the rest argued
unobservable in doc/verification.rst), both partitions' sign-off on their route-3 layout, the top's layout
with its bus stages at their bits' heights, every sign-off check of the top but levels, flat timing across
the levels, the routed SLVT share of every level, content-based layout dependencies, the lane ECO, the
hand-off views of the base revision (`make handoff-base`), and CI (about 17 minutes). Open: control's
whole run again with `--record` and then the top's levels check, control's ECO (wrong net for entry 28,
proof undecided), whole runs of the three ECO configurations, the ECO revision's hand-off and release 1.0.
Known weaknesses: the lane 21 mutant is killed only by a bound on the RTL's own latency; the testbench
takes different edge counts in the two simulators in `core_reset`; control's hold at sign-off (+3.0 ps) is
below the 4 to 6 ps that flat timing has read worse inside a block; the congestion map of the top before
the partitions' pin change was never written.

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
| `make equiv-eco-LEVEL`, `make equiv-eco-chain-LEVEL` | an ECO netlist proved against the patched RTL, directly or through the patched synthesis |
| `make cell-map-LEVEL`, `make congestion-map-LEVEL` | a placed level's cells by kind; the global route's congestion |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both revisions |

Required tools: the machine's `signoff` command (the project's sign-off, configured in signoff/), the
OpenROAD-compatible layout tools and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
Verilator, Python 3 and Tcl. The synthesis, layout, simulation and equivalence programs, their versions and
which step each runs are listed in [tools/README.rst](tools/README.rst).

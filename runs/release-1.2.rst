Release 1.2: a change in metals only on control's routed ECO layout, the third revision
=====================================================================================

The third revision is the ECO revision with eco/ctrl_metal.patch: IRQ_ENABLE gains bit 1, and ``ahb_irq``
follows (ERR_STATUS[0] and IRQ_ENABLE[0]) or (ERR_STATUS[1] and IRQ_ENABLE[1]) (doc/interface.rst, "Third
revision: IRQ_ENABLE[1]"). It was made as a metal-only change on ``kvq_ctrl_eco``'s routed layout from the
spare islands (doc/plan.rst, "Spare cells"), by ``make eco-kvq_ctrl_metal`` (flow/eco_metal.tcl,
scripts/metal_def.py, flow/metal_route.tcl, flow/metal_final.tcl). Its levels are ``kvq_ctrl_metal`` and
``kvq_top_metal`` (release 1.1's top around ``kvq_lane_eco`` and ``kvq_ctrl_metal``); ``REVISION=metal``
selects it for the project's checks. The default thread counts were used throughout.

Targets
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO revision (1.1)
     - third revision
     - run, commit
   * - cells added, removed, moved, resized at control (``[frozen]`` figures)
     - 128 added, 10 moved (against the base)
     - 0, 0, 0, 0 against the ECO revision, fill included (``frozen`` with ``base_layers`` and the held
       layers passed; ``make metal-count-kvq_ctrl``): met
     - release run at fc461f7
   * - spare cells used
     - none
     - 8 of control's 335: island 0_8 (at 12.5, 202.5 um) flop, inv, aoi22, aoi21, nor2 and mux; island 0_7
       (12.6, 186.6 um) nor2 and mux. 300 spares stay unused; islands 0_7 and 0_8 keep 9 and 5 cells
       (``make cell-account-kvq_ctrl_metal``, doc/integration_tables.rst)
     - release run at fc461f7
   * - masks changed
     - 
     - M2, M3, M4, V1, V2, V3; M1, V4, M5, V5, M6 and every base layer unchanged (``make
       mask-compare-kvq_ctrl_metal``, a per-layer XOR of the two GDS files): met
     - release run at fc461f7
   * - proof
     - ECO netlist EQUIVALENT to the patched RTL
     - ``make equiv-metal-kvq_ctrl``: EQUIVALENT, with the two IRQ_ENABLE flops named as synthesis names
       the RTL's bits (reports/metal_registers.txt); the sign-off command's equiv and rtl checks pass
       (rtl with IRQ_ENABLE's registers under ``[[retimed]]``); ``make equiv-metal-test``: the ECO
       revision's netlist is not proved equal to the third revision's RTL
     - release run at fc461f7
   * - control's setup and hold at sign-off
     - +24.4 / +8.7 ps
     - +24.5 / +8.7 ps (at least +19.4 / +3.7 asked): met
     - release run at fc461f7
   * - top and flat timing, func and shift
     - top +18.3 / +10.5 ps; flat +1.72 / +8.75 ps
     - ``kvq_top_metal`` +18.3 / +10.5 ps; flat func +1.75 / +8.75 ps, shift +214.12 / +8.75 ps: met
     - release run at fc461f7
   * - scan
     - control's clk chain 5,260 flops
     - 5,261 flops, one inversion more, the island flop between ``u_core_regs.cross_read_data[12]`` and
       ``[3]`` (build/kvq_ctrl_metal/reports/scan_chains.rpt); ``make REVISION=metal scan-shift`` passes
       on every chain: met
     - release run at fc461f7
   * - ``clk`` leaf that takes the new sink
     - ``clknet_leaf_57_clk``: 40 sinks, 24.0 fF, driver slew 35.4 ps, sinks' arrival 329.7 to 331.2 ps
       (1.5 ps spread) at SS; 165.1 to 166.4 ps (1.3) at FF
     - 41 sinks, 25.2 fF, driver slew 37.2 ps, arrival 330.2 to 332.9 ps (2.7 ps spread) at SS; 165.4 to
       167.6 ps (2.2) at FF
     - ``make metal-report-kvq_ctrl`` (reports/metal_timing.rpt)

The change
----------

flow/eco_metal.tcl finds the registers ``u_core_regs.irq_enable``, ``core_irq``, ``cross_read_data[1]``,
``err_status[1]`` and ``u_ahb_slave.cross_write_data[0]`` and ``[1]`` by name, and from the gates that
drive them the reset (both polarities), IRQ_ENABLE's write strobe and hold term, the index decode and the
value of read data bit 1, checking each gate's form. It takes the nearest free island cell of each kind:

- IRQ_ENABLE[1]: the island flop; an inverter for its true value; AOI22 (hold and bit 1, write and write
  data bit 1) and AOI21 (with the reset) for its next state.
- The interrupt: NOR2 (ERR_STATUS[1] and IRQ_ENABLE[1] from their complements) and AO22 with the reset,
  ORed with the ECO revision's term, into ``core_irq``.
- The read-back: NOR2 of the two index decode terms and AO22 with IRQ_ENABLE[1], ORed into read data
  bit 1's value.

The flop's clock pin joins ``clknet_leaf_57_clk``, the nearest leaf of ``clk``; it is spliced into the
``clk`` chain at the link that lengthens the wires least, with its scan enable from the far flop's leaf of
the ``scan_en`` tree (net1147), checked to reach ``scan_en`` through buffers and pairs of inverters. 23
nets changed pins. None had a wire or via from V4 up in the ECO layout (scripts/metal_def.py checks it),
so each was routed again whole on M2 to M4 in a session in which every other net was special wiring,
and their routing was spliced back into the edited DEF. The routing session took 5 s and left no
violation; the whole stage takes under a minute.

Timing of what the change touched (``make metal-report-kvq_ctrl``, flow extraction): the new flop's D
+206 ps setup at SS and +66 ps hold at FF; the spliced scan input +25.2 ps hold at FF and the far flop's
+28.6 (+21.8 before); ``core_irq``'s D +14.4 ps setup at SS (+158 before), on the path from ``rst_n``
through the reset tree, whose last inverter now also drives the island's AO22; no hold repair was needed,
so no island buffer was used.

Attempts and failed runs
------------------------

- The first edit sessions stopped on their own checks: a name pattern that matched nothing, and the
  ``scan_en`` tree's inverter pairs where the check expected buffers alone; both checks were corrected.
- The first database read back from the final DEF had no layer resistances, and the extraction guessed
  them (worst setup -14.9 ps on the ECO revision read back alike); with the platform's resistances set
  before the libraries were read, they were stored in other units (+24.65 ps). flow/metal_final.tcl now
  reads the libraries first, and the ECO revision read back from its DEF gives its own flow figures
  (+13.01 ps, the same as its stage's report). The sign-off command extracts on its own and gives +24.4.
- The project's proof first paired no register with the RTL's ``irq_enable[1]`` and ended INCONCLUSIVE;
  a proof with the resets named ran 16 minutes without an answer and was stopped. Naming the two flops
  as synthesis names the RTL's bits (a copy of the netlist for the proof alone) gave EQUIVALENT in about
  a minute.
- The first whole run of ``kvq_ctrl_metal`` failed only its rtl check: the island flop has no partner
  among the RTL's registers, so ``core_irq`` and read data bit 1 could not be compared. With
  ``u_core_regs.irq_enable*`` under ``[[retimed]]`` (signoff/kvq_ctrl_metal.toml) the rtl check passes.
- No attempt needed a layer above M4, so the rule's fallback to every metal was not used.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` ran at fc461f7 in a clean clone (/work/rel12 beside the project,
build folder empty, empty HOME), from 23:20 to 02:09 (167 minutes), exit 0. It rebuilt every level of the three
revisions and gave, under the release bars (lock included):

.. code-block:: text

   SIGNOFF PASS kvq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvq_ctrl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kvq_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvq_ctrl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS kvq_ctrl_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvq_top_metal: 31 passed; not applicable: antenna, rebuilt, faults
   kvq_top_metal figures: setup_slack_ns=0.018277 hold_slack_ns=0.01046 power_mw=174.96
   kvq_ctrl_metal frozen: ports, pins, pin_order, outline, clock_tree, base_layers, layer/V4, layer/M5,
     layer/V5, layer/M6: 0 changes each; cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
     nets_rerouted 23
   kvq_ctrl_metal figures: setup_slack_ns=0.024461 hold_slack_ns=0.008711 power_mw=26.239
   layouts-1.1-check: 12 files equal release 1.1's
   equiv-metal-kvq_ctrl: Verdict: EQUIVALENT (exit 0)
   equiv-metal-test: Verdict: INCONCLUSIVE (exit 2), no relation for the RTL's bit 1 (the test wants that)
   metal-count-kvq_ctrl: added 0, removed 0, resized 0, moved 0 of 238,205 cells, fill included
   mask comparison of kvq_ctrl_metal: PASS, 6 masks remade, all of them allowed (M2 M3 M4 V1 V2 V3)
   cell account of kvq_ctrl_eco: reconciled, 38105 counted cells
   cell account of kvq_ctrl_metal: reconciled, 38105 counted cells
   REVISION=metal flat timing: func SS setup +1.75 ps, FF hold +8.75 ps, 123,961 endpoints, none failing
   REVISION=metal scan-shift, fourstate, check-routed, check-routed-spares: result PASS at each level
   scan-shift-splice-test: spliced: chain 0 shifts 5262 flops true, as the splice makes it

Every slack and power figure of the six levels of release 1.1 equals its record. The base and ECO
revisions' routed DEFs and netlists are byte for byte release 1.1's (``make layouts-1.1-check`` against
runs/layouts-1.1.sha256, in the run above); the third revision's DEF, netlist and GDS equal those built
in the project's own build folder before the run. Since 1.2 the GDS is written without time stamps
(flow/gds.py), so GDS files are compared by content from now on; 1.1's GDS files carried time stamps.

Hand-off
--------

``make handoff-base``, ``handoff-eco`` and ``handoff-metal`` ran in the release clone on the run's layouts
while its sign-off runs went on (19, 18 and 20 minutes at TOOL_THREADS=4, 42 files each), the last with
the hand-off rules of ad047a2: the check that a revision keeps the pins and routing obstructions that the
top was routed on had compared the views line by line, and the third revision's control view, written
from a database read from its DEF, lists the supply pins first with the same shapes; it now compares the
pin and obstruction blocks sorted (scripts/lef_routing.py). ``make -j2 handoff-sdc-check-REVISION``: 18 of
18 pairs of sessions agree in each revision, each with the specification's uncertainties and derates.
``make handoff-views-check``: every session of each revision's top read that revision's partition views
(the third revision's top: kvq_ctrl from build/kvq_ctrl_metal, kvq_lane from build/kvq_lane_eco).
doc/integration_tables.rst was generated from the hand-off and the run's reports (``make
integration-notes``).

Continuous integration
----------------------

``.ci/run`` from a clean clone of 6fb1ae9 with an empty HOME: 17 steps passed, 0 failed, 447 s (the mask
comparison, ECO and metal cell counts and the third revision's bench groups among them).

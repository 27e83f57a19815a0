Hand-off 3: three revisions, the top's partition views, variation in the constraints check
==========================================================================================

Every step below ran in a build folder holding release 1.1's routed layouts: the base levels (their final
DEFs are those that the whole runs with ``--record`` signed off, runs/release-1.1.rst) and the ECO
partitions. Control's layout of the third revision did not exist yet, so build/kvq_ctrl_metal was a copy of
build/kvq_ctrl_eco with the base's chain report, standing in for it; every figure of the third revision
below is that stand-in's and stands for nothing of the metal-only change. No layout stage ran. Thread counts:
``LAYOUT_THREADS=4 ROUTE_THREADS=4 TOOL_THREADS=4``.

Hand-off
--------

``make handoff-base``, ``make handoff-eco`` and ``make handoff-metal`` at 3750de5, one after another and
without ``-j``, one session at a time, wrote 42 files each (base 1,176 s, which reused the lane's GDS and
SPEF of a start that was stopped to change the SDC script; ECO 1,291 s; third revision 1,119 s). A stand-alone
SDC session took 44 to 97 s, a session of the top's SPEF or views 2 to 5 s.

The base's partition layouts had been written again, byte for byte, after their views (README, Status), so
``final.odb`` was newer than the views. The hand-off took the views, since their stage's record names the
layouts' present content (f8ca8ec); before that commit it stopped on "older than the layout".

The third revision's files equal the ECO revision's but for the three GDS (their SHA256SUMS lines agree for
the 39 others), and those differ only in the dates of their library and structure records, as expected of
a stand-in control that is the ECO revision's.

Partition views of the top
--------------------------

A session of the top loaded after the partition LEFs keeps the base's masters from the database: with the
ECO lane's LEF read first, the lane master held 21 obstructions after ``read_db``, the base's number, against
23 in the ECO LEF (its two SLVT implants). flow/handoff_views.tcl now moves every partition instance onto the
revision's LEF (fa15dd4). The ECO revision's top files written before (scripts of f8ca8ec, ``make
HANDOFF_DIR=build/handoff_before`` of the top's views) and after are the same byte for byte: SPEF, LEF, the
three models and the three clock arrival files. They differ from the base revision's top models at all three
corners, which take the base's partition models.

``make handoff-views-check-base``, ``-eco`` and ``-metal`` at 6cafa45 passed each of the 11 sessions of the
top (SPEF, three views, GDS, six stand-alone SDC), each with its revision's views and 5 partition instances
bound. ``make handoff-views-check-test`` at a73ab75 (18 s):

.. code-block:: text

   PASS eco_on_base_views: FAIL views_ss_kvq_top.log: read the lef view of kvq_ctrl from build/handoff/base/kvq_ctrl.lef, outside the eco revision's folder build/handoff/eco
   PASS eco_own_views: PASS views_ss_kvq_top.log: lef,liberty_ss of kvq_ctrl (build/kvq_ctrl_eco), kvq_lane (build/kvq_lane_eco), 5 instances bound
   PASS metal_lane_timing_of_base: FAIL views_ss_kvq_top.log: read build/handoff/base/kvq_lane_ss.lib as the liberty_ss view of kvq_lane: it is the base revision's, not the metal revision's build/kvq_lane_eco/abstract_routed/kvq_lane_ss.lib
   3 passed, 0 failed

The first case's check also named the lane's LEF and both SS models as the base revision's.

Constraints check
-----------------

``make -j4 handoff-sdc-check-base``, ``-eco`` and ``-metal`` at a73ab75 (476, 495 and 498 s; the comparison
alone again at 075440e) found 18 of 18 pairs in agreement in each revision, each with the specification's uncertainties and derates; every session of the
top named its revision's models. The worst slacks are in doc/integration.rst (Stand-alone constraints); at
SS in functional mode:

.. code-block:: text

   base  kvq_lane setup 33.692 ps, hold 28.789 ps, 2 uncertainties, 8 derates
   base  kvq_ctrl setup 15.866 ps, hold 13.559 ps, 4 uncertainties, 8 derates
   base  kvq_top  setup 15.279 ps, hold 31.765 ps, 4 uncertainties, 4 derates
   eco   kvq_lane setup 13.316 ps, hold 19.955 ps
   eco   kvq_ctrl setup 13.096 ps, hold 11.637 ps
   eco   kvq_top  setup 15.279 ps, hold 31.765 ps

The top's worst slacks are the same in the base and ECO revisions; 433 of its 2,350 port figures at SS
differ between them. ``make handoff-sdc-check-test`` at 075440e (242 s):

.. code-block:: text

   PASS lane_read_bus_setup: setup_slack is -247.067 ps, against 33.692 ps from the constraints
   PASS ctrl_ahb_hold: port_hold ahb_hwdata[3] is 40.612 ps, against 20.612 ps from the constraints
   PASS lane_sram_derate: derate cell_delay late lib_cells:fakeram_256x64/fakeram_256x64 is missing from build/handoff_check/test/lane_sram_derate/kvq_lane.func.ss.standalone.figures
   PASS lane_net_derate: derate net_delay early design is missing from build/handoff_check/test/lane_net_derate/kvq_lane.func.ss.standalone.figures
   PASS ctrl_hold_uncertainty: uncertainty hold hclk is missing from build/handoff_check/test/ctrl_hold_uncertainty/kvq_ctrl.func.ff.standalone.figures
   5 passed, 0 failed

Without the SRAMs' late derate every slack that the check compares stayed as it was; only the derate
figures failed the pair. At 654bbbd the hold uncertainty case failed the test: its message stood behind 91
port holds that the missing uncertainty moved, and 075440e lists the variation ahead of the ports.

Hand-off against sign-off
-------------------------

flow/handoff_sdc.tcl at 3750de5, reading the constraints (``SDC_KIND=constraints``) on the hand-off's
netlist and models of each base level, but with sign-off's own SS SPEF of the whole runs with ``--record``
(lane and control at eec6394, the top at 359533a), functional mode at SS:

.. list-table::
   :header-rows: 1

   * - level
     - hand-off SPEF: setup / hold (ps)
     - sign-off's SPEF: setup / hold (ps)
     - sign-off: setup / hold at SS (ps)
   * - ``kvq_lane``
     - 33.692 / 28.789
     - 40.439 / 30.182
     - 40.439 / 30.182
   * - ``kvq_ctrl``
     - 15.866 / 13.559
     - 26.862 / 17.436
     - 26.862 / 17.538
   * - ``kvq_top``
     - 15.279 / 31.765
     - 15.833 / 31.164
     - 18.277 / 31.164

The extraction makes the whole difference in the partitions' worst setup, and all but 0.1 ps of control's
hold. At the top, the ``clk`` budgets' reference pin
that the SDC procedures pick on sign-off's SPEF in this session is ``u_axi_write.axw_wdata[83]$_DFFE_PP_``,
where sign-off picked ``u_axi_write.g_ring[3].g_entry[2].entry_dst[13]$_DFF_P_``; the five ``clk`` ports at
the head of sign-off's setup list (``axr_rvalid``, ``axw_awready``, ``axr_arready``, ``axw_bvalid``,
``axw_wready``) came out 2.444 to 2.445 ps short of sign-off's slack each.

Integration tables
------------------

With the stand-in control, ``make integration-notes`` at a73ab75 stopped at once on
``build/kvq_ctrl_metal/reports/masks.rpt: No such file or directory``. To try the third revision's tables on
a layout of full size, a second stand-in outside the repository took eight island spares of the ECO
revision's control off their tie nets in a copy of its final DEF, with a summary, masks report and chain
report to match (the clk chain one flop longer); the tables came out with 8 spares taken, 300 of 308 left,
and the chain at 5,261 flops against 5,260. ``make integration-notes-test`` passed its five cases (islands,
limits, metal, no_masks, summary_short). Both read the power reports of the whole runs with ``--record``
(``INTEGRATION_SIGNOFF=/var/cache/purine-kvq/build/signoff``) for the levels whose reports were whole at the
time (``INTEGRATION_SIGNOFF_LEVELS`` without ``kvq_lane_eco``, which a later run was rewriting), and wrote to
the build folder; doc/integration_tables.rst stays release 1.1's.

On the release run's layouts
----------------------------

The figures above for the third revision are the stand-in's. The hand-off of all three revisions was
built again in the clone of the release run at fc461f7, on that run's layouts, with the third revision's
real control: 42 files in each revision, ``make -j2 handoff-sdc-check-REVISION`` 18 of 18 pairs agreeing
in each, ``make handoff-views-check`` passing with the third revision's top reading kvq_ctrl from
build/kvq_ctrl_metal and kvq_lane from build/kvq_lane_eco. Two faults that only the real layout showed
were mended on the way (runs/release-1.2.rst, Hand-off): the view comparison against the views that the
top was routed on (now scripts/lef_routing.py), and the integration tables' reading of the mask and chain
reports.

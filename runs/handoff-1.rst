Hand-off 1: stand-alone constraints and generated integration tables on release 1.0's layouts
==============================================================================================

Every run below read the layouts of release 1.0, copied from the build folder of ``make signoff
SIGNOFF_ARGS=--release`` at 9c41575 (the folders kvq_lane, kvq_ctrl, kvq_top, their ECO folders and eco/;
their layout inputs equal those of 102624f). No layout stage ran: ``make -n handoff`` listed none, since the
hand-off reads its layouts through its own stamps and never makes them prerequisites. No sign-off run was
made; the sign-off figures quoted are the release run's reports. All runs took ``LAYOUT_THREADS=4
ROUTE_THREADS=4 TOOL_THREADS=4`` on a machine shared with other work.

Hand-off before the change
--------------------------

``make handoff`` at 102624f wrote both revisions, 30 files each, in 1 minute 49 s. Its LEF and Liberty files
are byte for byte those of the release run's hand-off.

Stand-alone constraints
-----------------------

``make -j4 handoff`` with flow/handoff_sdc.tcl wrote the 36 stand-alone SDC files of the two revisions in
8 minutes 40 s, one OpenSTA session each of 43 to 71 s and at most 1.15 GB. The same scripts are committed
in 06980d4, whose check rules differ from those of the run only in where the session logs go.

A first pass read the kit's own sequential libraries. Both readings of every file agreed, but scan shift
left the registers behind clock gates without a clock: 14,136 of the lane's 23,441 endpoints, 1,888 of
control's 12,264 and 5,920 of the top's 20,958 were unconstrained, and the shift files' reference pins
differed from the functional ones. The sessions now read copies without the condition on the gates' clock
arc (scripts/clock_gate_arcs.awk); every session then has no unconstrained endpoint, and each level's
functional and shift files name the same reference registers at a corner, in both revisions. The base
revision's functional slacks did not change.

``make -j4 handoff-sdc-check`` then ran the 72 sessions of the check in 16 minutes 4 s (33 to 98 s each,
at most 1.15 GB) and found all 36 pairs in agreement:

.. code-block:: text

   PASS kvq_lane func SS: setup 35.803 ps, hold 27.236 ps, 23441 endpoints, 0 unconstrained, 625 ports
   PASS kvq_ctrl func SS: setup 6.660 ps, hold 8.516 ps, 12264 endpoints, 0 unconstrained, 945 ports
   PASS kvq_ctrl func FF: setup 271.729 ps, hold 3.517 ps, 12264 endpoints, 0 unconstrained, 945 ports
   PASS kvq_top func SS: setup 37.860 ps, hold 26.684 ps, 20958 endpoints, 0 unconstrained, 1175 ports
   PASS kvq_top func FF: setup 250.049 ps, hold 2.919 ps, 20958 endpoints, 0 unconstrained, 1175 ports
   ...
   18 of 18 pairs of sessions agree (slacks within 0.001 of the time unit that the figure files name, counts exactly)
   PASS kvq_lane func SS: setup 19.570 ps, hold 24.896 ps, 23441 endpoints, 0 unconstrained, 625 ports
   ...
   18 of 18 pairs of sessions agree (slacks within 0.001 of the time unit that the figure files name, counts exactly)

doc/integration.rst (Stand-alone constraints) has the worst slacks of every level, mode and corner.
``make handoff-sdc-check-test`` at 06980d4 took 1 minute 36 s:

.. code-block:: text

   PASS lane_read_bus_setup: setup_slack is -246.612 ps, against 35.803 ps from the constraints
   PASS ctrl_ahb_hold: port_hold ahb_hwdata[3] is 39.235 ps, against 19.235 ps from the constraints
   2 passed, 0 failed

These slacks are below sign-off's (lane +42.7 ps, control +17.4 ps at SS), because the sessions read the
hand-off's SPEF, which the layout tool extracted, where sign-off extracts with its own rules. One session
of flow/handoff_sdc.tcl on the lane's functional constraints at SS with sign-off's extraction of the
release run in place of the hand-off's SPEF
(``SPEF_FILE=<release build>/signoff/kvq_lane/parasitics/SS.spef``, the other variables as the check
sets them) gave +42.705 ps, sign-off's figure. Its reference register still differed from sign-off's
(``u_stage.write_slot[2]`` against ``u_stage.g_slot[3]``): the pick falls among registers within a
fraction of a ps of the mean, and sign-off reads the layout from its database rather than the netlist.

Generated tables
----------------

``make integration-notes RUN_NAME='release 1.0' RUN_COMMIT=9c41575 RUN_COMMAND='make signoff
SIGNOFF_ARGS=--release' INTEGRATION_SIGNOFF=<release build>/signoff`` at 6d7c203 wrote
doc/integration_tables.rst in 4 s, after ``make handoff`` had found the hand-off up to date. The tables
replace the figures of the first full pass that doc/integration.rst quoted: the top's supply straps are 49
of each net at a pitch of 11.016 um (VDD from x = 4.168 um), not 50 at 10.8 um; the mean clock arrival
behind ``clk`` is 446.1, 335.5 and 272.8 ps at SS, TT and FF, not 456, 346 and 284; and the partitions'
powers for the drop analysis are the release run's 34.32 mW (lane) and 26.28 mW (control) at TT, not 35.7
and 27.0. Each SRAM drew its Liberty power of 3.16 to 3.18 mW on the workload, on top of the 4.0 or
2.5 mW that the sign-off limits add. No layout holds a spare-cell island yet.
``make integration-notes-test`` passed both its cases (the islands of the test DEF, and the script
stopping on limits that give 23.714 mW of SRAMs against the run's 25.714 mW).

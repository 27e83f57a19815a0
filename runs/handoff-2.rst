Hand-off 2: both revisions of release 1.1
=========================================

Every step below ran in the clean checkout of the release run (``make signoff SIGNOFF_ARGS=--release`` at
8d436bb, runs/release-1.1.rst), on the layouts that the release run built, at the default thread counts,
while that run went on. No layout stage ran: the hand-off reads its layouts through its own stamps.

Base revision
-------------

``make -j4 handoff-base`` wrote 42 files (GDS, LEF, Liberty at three corners, netlist, SPEF and the
stand-alone SDC of each mode and corner for each level, and the top's clock arrivals) in 5 minutes 35 s.
``make -j4 handoff-sdc-check-base`` then ran both sessions of each of the 18 level, mode and corner pairs
in 10 minutes 9 s; all agreed:

.. code-block:: text

   PASS kvq_lane func SS: setup 33.692 ps, hold 28.789 ps, 23439 endpoints, 0 unconstrained, 625 ports
   PASS kvq_lane func FF: setup 375.134 ps, hold 8.478 ps, 23439 endpoints, 0 unconstrained, 625 ports
   PASS kvq_ctrl func SS: setup 15.866 ps, hold 13.559 ps, 12262 endpoints, 0 unconstrained, 945 ports
   PASS kvq_ctrl func FF: setup 266.595 ps, hold 10.395 ps, 12262 endpoints, 0 unconstrained, 945 ports
   PASS kvq_top func SS: setup 15.279 ps, hold 31.765 ps, 20958 endpoints, 0 unconstrained, 1175 ports
   PASS kvq_top func FF: setup 237.743 ps, hold 10.537 ps, 20958 endpoints, 0 unconstrained, 1175 ports
   18 of 18 pairs of sessions agree (slacks within 0.001 of the time unit that the figure files name, counts exactly)

These sessions read the hand-off's files alone, without the sign-off's derates and reference pins, so
their slacks are not the sign-off figures.

ECO revision
------------

``make -j4 handoff-eco`` wrote 42 files in 5 minutes 52 s, and ``make -j4 handoff-sdc-check-eco`` found
all 18 pairs in agreement in 9 minutes 15 s:

.. code-block:: text

   PASS kvq_lane func SS: setup 13.316 ps, hold 19.955 ps, 23439 endpoints, 0 unconstrained, 625 ports
   PASS kvq_lane func FF: setup 375.308 ps, hold 8.745 ps, 23439 endpoints, 0 unconstrained, 625 ports
   PASS kvq_ctrl func SS: setup 13.096 ps, hold 11.637 ps, 12272 endpoints, 0 unconstrained, 945 ports
   PASS kvq_ctrl func FF: setup 266.664 ps, hold 10.399 ps, 12272 endpoints, 0 unconstrained, 945 ports
   PASS kvq_top func SS: setup 15.279 ps, hold 31.765 ps, 20958 endpoints, 0 unconstrained, 1175 ports
   PASS kvq_top func FF: setup 237.743 ps, hold 10.537 ps, 20958 endpoints, 0 unconstrained, 1175 ports
   18 of 18 pairs of sessions agree (slacks within 0.001 of the time unit that the figure files name, counts exactly)

The top's figures are the same in both revisions; the top's netlist and SPEF are the base's in both (the
ECO revision keeps the base's top layout), and which partition views these sessions read was not looked
into.

Integration tables
------------------

``make integration-notes RUN_NAME='release 1.1' RUN_COMMIT=8d436bb RUN_COMMAND='make signoff
SIGNOFF_ARGS=--release'`` then wrote doc/integration_tables.rst (7 s) from both hand-offs, the final
DEFs and the release run's sign-off reports: the pin spans and supply straps from the delivered LEFs, the
partitions' powers for the drop analysis and the spare islands, each naming that run.

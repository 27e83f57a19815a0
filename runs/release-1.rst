Release 1: both revisions rebuilt from an empty build folder and signed off
============================================================================

This pass began with an empty build folder. Every result below was rebuilt by make from the committed files
at the commit named with it, at the default thread counts (4 for placement, the tree and the ECO stage, 8 for
routing and repair), and the whole sign-off runs went one at a time.

Base revision: make signoff at 7c9dc50
--------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran at commit 7c9dc50 with build/ empty. It synthesized all three
levels, laid out the two partitions side by side and then the top, ran the three whole sign-off runs and then
the project's checks. It took 58 minutes: the layouts about 8, the whole runs 12 (lane), 15 (control) and 22
(top) minutes, the checks the rest. Commits made while it ran touched only the ECO rules, the hand-off, the
equivalence recipes and the Makefile's ECO targets; the base steps that it ran read the same commands (their
``make -n`` listings were compared before each change was merged).

The layouts came out with the figures of route 3 (partitions) and route 4 (top) to the last digit: lane
36,593 routed cells, control 37,984, top 33,367, and the same sign-off slack. The committed picture
runs/pictures/kvq_top_route.png therefore shows this layout too.

.. code-block:: text

   SIGNOFF PASS kvq_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.042705 hold_slack_ns=0.008051 power_mw=34.323 synth_cells=27843

   SIGNOFF PASS kvq_ctrl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.017426 hold_slack_ns=0.003011 power_mw=26.279 synth_cells=31111

   FAIL  levels       2 of 3 items passed, 0 s
           fail pending/*: nothing fails under the pending row kvq_top:levels: remove the row
   figures: setup_slack_ns=0.039763 hold_slack_ns=0.003828 power_mw=176.59 timed_endpoints=41914
   SIGNOFF FAIL kvq_top (not signed off): 28 passed; failed: levels

The top passed every check, the levels check's two partition items among them; it failed only because
signoff/pending still held the row for the levels check, which signoff asks to remove once nothing fails
under it. The row is removed (e160b21). The macro's power is now recorded with each partition's own run:
4 x 34.32 + 26.28 mW for the partitions and 13.0 mW for the top's own logic, 176.6 mW.

The project's checks in the same run all passed:

.. code-block:: text

   scan shift: kvq_lane 2 chains, kvq_ctrl 2 chains, kvq_top 11 chains: result PASS each
   four-state: RTL of each level PASS, the forced-X case fails as it must, netlists of each level PASS
   mode=func corner=SS check=setup worst=2.42 ... endpoints=123714 failing=0 unconstrained=2
   mode=func corner=FF check=hold worst=2.91 ... failing=0
   mode=shift corner=SS check=setup worst=302.29 ... failing=0
   mode=shift corner=FF check=hold worst=2.91 ... failing=0
   PASS kvq_lane slvt: 0 of 36593 cells, 0.0% against 28%
   PASS kvq_ctrl slvt: 7996 of 37984 cells, 21.1% against 28%
   PASS kvq_top slvt: 261 of 33367 cells, 0.8% against 28%
   SKIP kvq_top bands: no reserved bands at this level
   check-supplies-test: passed

The partitions' timing views were written one corner a session from the start (flow/abstract.tcl, one
make rule a corner), from constraints without the input drivers, as the corrected notes on closing ask.

Control's ECO
-------------

The last pass left control's ECO unproved. Two causes were found and fixed, each by the netlist comparison
that pointed at it:

- The net search (scripts/eco_nets.py) matched each RTL signal by random simulation from register values.
  With one profile of values, a failed page went first while entry 28's commit was selected in no
  pattern, so the entry multiplexer's select matched ``commit_select[28]`` and the ECO read that net. The
  search now draws four profiles (mixed states, failed pages offered with the page-table register empty,
  ready commits, lookups on every port); only the select's own net matches (166da28).
- With that fixed, the proof was still undecided. A register-by-register comparison of a copy of the ECO
  netlist (its four unread ``compare_blocked`` registers taken out) with the patched synthesis named eight
  differing points: ``compare_hit[0..1]`` and the counts of entries 21 and 29. At those two entries
  synthesis had built the base's count enable apart from the ``count_block`` net, as an OA211 of the
  inverted select, the room, the entry's state and ``issued_q``, which the ECO left reading the select.
  Every sink of an entry's ``commit_select`` whose cone reaches only the counts and compare results now
  reads a constant "not selected" (three pins, 421c9e9).

.. code-block:: text

   equiv-eco-kvq_ctrl:        Verdict: EQUIVALENT (exit 0) ... mode replace, registers free
   equiv-eco-chain-kvq_ctrl:  patched RTL to its synthesis EQUIVALENT; that synthesis to the ECO netlist EQUIVALENT
   eco-count-kvq_ctrl:        added 129 (limit 150), removed 0, resized 89, moved 12 (limit 500)
   ECO stage:                 route_violations 0, flow setup +6.64 ps, hold +4.5 ps
   sign-off slack, electrical (--only, its own output folder): setup +18.0 ps, hold +2.9 ps, PASS

The ECO stage now reruns on the content of its inputs through a stamp, as the layout stages do. Rebuilt once
through the new stamp, both ECO layouts came out identical to the ones before it (a layout comparison of
their GDS).

ECO revision: make signoff-eco
------------------------------

``make signoff-eco SIGNOFF_ARGS=--record`` (at e160b21, on the base layouts above) ran both ECO stages, their
proofs and cell counts, the whole runs of the three ECO configurations and the project's checks with
``REVISION=eco``. The ECO stages, the proofs, the counts and every project check passed:

.. code-block:: text

   equiv-eco-kvq_lane, equiv-eco-kvq_ctrl: Verdict: EQUIVALENT (exit 0)
   eco-count-kvq_lane: added 75, removed 0, resized 137, moved 4
   eco-count-kvq_ctrl: added 129, removed 0, resized 89, moved 12
   eco-count-test: the cases over a limit fail the count, the one at the limits passes
   scan shift (ECO netlists, base chain reports): result PASS at every level
   four-state: RTL of the patched copy and the ECO netlists PASS
   mode=func corner=SS check=setup worst=6.67 ... endpoints=123724 failing=0 unconstrained=2
   mode=func corner=FF check=hold worst=2.91 ... failing=0
   mode=shift corner=SS check=setup worst=302.30 ... failing=0
   mode=shift corner=FF check=hold worst=2.91 ... failing=0

The three whole runs failed on their configurations, not on the layouts:

.. code-block:: text

   kvq_lane_eco   FAIL frozen: placement: 4 changes: _34033_ (was 50.814 33.48 R0, is 50.76 33.48 R0), ...
                  listed: 1 frozen.except names that match no change: eco_cell_*
                  figures: setup_slack_ns=0.029388 hold_slack_ns=0.008256 power_mw=34.408; 28 passed
   kvq_ctrl_eco   FAIL frozen: placement: 12 changes: _36999_ ..., listed: eco_cell_* matches no change
                  figures: setup_slack_ns=0.017986 hold_slack_ns=0.002895 power_mw=26.288; 28 passed
   kvq_top_eco    ERROR frozen: frozen.start is the final layout itself
                  FAIL levels: the ECO partitions' reports say FAIL
                  figures: setup_slack_ns=0.039763 hold_slack_ns=0.003828 power_mw=176.94; 28 passed

- The ECO stage lets only new and resized cells move. Its timing repair resized 137 and 89 base cells, and
  legalization moved 4 and 12 of them, by up to 0.43 and 1.4 um. Added cells are no placement change, so
  ``eco_cell_*`` matched nothing. The configurations now except the moved cells by name, with the reason
  (4f26b6f); the frozen check alone then passed 7 of 7 items on both.
- The ECO revision's top layout is a copy of the base's DEF, which sign-off refuses as a frozen start. The
  top's [frozen] table now starts from the base's routed netlist and keeps ports, netlist, clock tree and
  logic (e6fb69c); alone it passed 4 of 4 items. The partitions' own frozen checks cover their layouts.

Every other check of the three runs passed, gate simulation, coverage and mutants on the patched RTL among
them. The surviving mutants are the base's (lane 8, 12 and 96, control 9, at the same lines of the patched
copy), which doc/verification.rst argues unobservable.

Hand-off
--------

``make handoff-eco`` wrote its 30 files. The ECO revision keeps the base top's layout (the ECOs leave the top
unchanged) and takes the ECO partitions' GDS and views. Its stamp compares each ECO partition's LEF with the
base one that the top was routed on, shapes on layers other than metals and vias aside: the lane ECO's SLVT
cells add implant shapes to its LEF, and nothing else differs. A copy with one M5 pin edge moved by 1 nm
fails that comparison.

Congestion before the pin change
--------------------------------

The map of the top's global route before the partitions' bus pins moved into the M6 bands was never written
in the pass that made that change. It is now made on a scratch branch of this pass (e160b21) with commit
3b987c6 reverted: the lanes' and control's read bus pins and the lanes' maxima pins go back to the two ends of
their edges, and the bands, the top's bus stages and every other later change stay. The partitions and the top
were laid out to the top's global route at the default thread counts, and ``make congestion-map-kvq_top``
drew runs/pictures/kvq_top_congestion_before.png; runs/pictures/kvq_top_congestion.png is the same map of the
routed top of route 4 and of this pass.

.. list-table::
   :header-rows: 1

   * - figure
     - pins at the edge ends (3b987c6 reverted)
     - pins in the bands
   * - bands that carry the read bus
     - 6 of 11, up to 233% of their room on M6
     - all 11
   * - global route after repair
     - 8% of the die over what detailed routing can fill, up to 183% near (266.8, 63.8) um
     - 3% over 115% (route-4 run C), 0 router violations after one detailed route call
   * - worst setup at global route
     - -228.9 ps (halfway stage into control's ``rb_data[248]``)
     - met (route-4 run D on)

The scratch branch's control layout was routed with 35 violations and is not usable beyond this map, which
reads only control's abstract view. The scratch branch is not part of the project.

Release run: make signoff --release at 9c41575
----------------------------------------------

With signoff/pending empty, a clean clone of commit 9c41575 with an empty build folder ran
``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``. A first call with ``--record --release``
was refused by signoff before any whole run ("CI and releases compare figures with the record; write it in
a run of your own"); it was stopped, its build folder emptied, and the run began again. The release run took
109 minutes, the hand-off 1.5.

.. code-block:: text

   SIGNOFF PASS kvq_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvq_ctrl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS kvq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS kvq_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvq_ctrl_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS kvq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       17 to 19 items passed at each level (figures within 2% of runs/signoff.csv)
   base: flat timing func SS +2.42 ps, FF hold +2.91 ps; scan shift PASS at every level; four-state PASS
   ECO:  flat timing func SS +6.67 ps, FF hold +2.91 ps; scan shift PASS at every level; four-state PASS
   routed SLVT: base lane 0.0%, control 21.1%, top 0.8%; ECO lane 0.3%, control 21.1%, top 0.8%
   handoff-base: 30 files in build/handoff/base
   handoff-eco: 30 files in build/handoff/eco

Every figure of both revisions equals the one recorded at 7c9dc50 (base) and e160b21 (ECO): the layouts came
out the same a third time.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup at sign-off, lane / control / top
     - +42.7 / +17.4 / +39.8 ps
     - +29.4 / +18.0 / +39.8 ps
   * - hold at sign-off
     - +8.1 / +3.0 / +3.8 ps
     - +8.3 / +2.9 / +3.8 ps
   * - power, lane / control / macro
     - 34.3 / 26.3 / 176.6 mW
     - 34.4 / 26.3 / 176.9 mW
   * - routed cells, lane / control / top
     - 36,593 / 37,984 / 33,367
     - 36,668 / 38,113 / 33,367

Not checked
-----------

- The release run did not write the records (signoff refuses that); its figures were compared with them.
- The ECO stage's frozen exceptions name cells by their names in this base; a new base or a changed ECO
  script must be followed by reading the eco-count report again.

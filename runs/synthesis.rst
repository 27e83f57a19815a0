First synthesis
===============

We synthesized each level from its first complete RTL with ``make synth``. The runs used the slow corner
(SS, 0.63 V, 100 C) and RVT and LVT cells, kept every RTL register under its name, allowed DFFHQNx1 and x2 as
the only flops, and read the level's functional constraints. The top was built with ``kvq_lane`` and
``kvq_ctrl`` as black boxes, so its figures cover its own logic only. The tools and their settings are
described in the tools folder.

Cell counts
-----------

The first run had ``LANE_CHANNELS`` at 16. The package then moved to 8 channels a lane cycle, and we ran all
levels again. Control had also changed in between.

.. list-table::
   :header-rows: 1

   * - level
     - plan estimate
     - cells
     - flops
     - SRAMs
     - area (um2, SRAMs included)
     - LVT
     - SLVT
     - slack by the layout estimate (ps)
     - WNS, ideal clock (ps)
     - TNS, ideal clock (ns)
   * - lane, 16 channels
     - 24,000
     - 36,497
     - 12,260
     - 4
     - 10,460
     - 19.6%
     - 0%
     - +1
     - -105
     - -125.2
   * - lane, 8 channels
     - 24,000
     - 27,991
     - 11,414
     - 4
     - 9,362
     - 13.8%
     - 0%
     - +3
     - -76
     - -33.3
   * - control, first run
     - 20,000
     - 31,220
     - 5,594
     - 3
     - 7,987
     - 34.9%
     - 0%
     - -51, +3 with clock trees
     - -59
     - -0.8
   * - control, second run
     - 20,000
     - 30,982
     - 5,596
     - 3
     - 7,969
     - 34.6%
     - 0%
     - -55, -2 with clock trees
     - -59
     - -0.6
   * - top, own logic (both runs)
     - 10,000
     - 16,556
     - 8,801
     - 0
     - 3,425
     - 1.6%
     - 0%
     - 0
     - -142
     - -4.6

Cells are standard cells without the SRAMs and partitions. The slack by the layout estimate is the one that
synthesis builds for. It counts wires, the clock tree and port buffers, and is the figure to hold against
the clock. The ideal-clock WNS and TNS come from a timing of the netlist with wires by fan-out alone and
before any repair, so they are pessimistic on the many nets that synthesis leaves to layout for buffering.

The synthesis logs of the second run give these lines:

.. code-block:: text

   lane:    [FLOW-040] 27995 cells, 11414 of them registers, area 9361.9; the clock of 888 ps is met with
            3 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   control: [FLOW-040] 30985 cells, 5596 of them registers, area 7968.7; the clock of 888 ps is missed by
            55 ps, at clk, by an estimate of the layout (wires, clock tree, buffers at the ports); that is
            with ideal clocks, and with their trees the slack comes to -2 ps
   control: [FLOW-046] the latest path runs from pt_ready to
            u_tracker.g_entry[2].u_entry.count_q[2]$_SDFFE_PP0P_/D
   top:     [FLOW-040] 16561 cells, 8801 of them registers, area 3425.2; the clock of 888 ps is met with
            0 ps to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

Findings
--------

Every level is over its estimate: the lane by 17% at 8 channels (52% at 16), control by 55% and the top's
own logic by 66%. All stay within their cell limits (48,000, 40,000 and 20,000) and within the 1.5 times of
the limit that a synthesized netlist may hold. Registers explain most of it:

- lane, 8 channels: the scale unit holds 4,024 flops, the landing buffer 3,240 (six 512-bit slots), the
  maximum array 2,103 and the requantizer pipeline 1,373
- top: the write manager's gather buffers hold 6,787 of the 8,801 flops
- control: the tracker holds 2,543 flops in its 32 entries and lookup pipeline, and the scale engine 1,542

The plan's floorplan areas rest on the estimates, so each outline has to be derived again from these
netlists before it is frozen.

Control's only late path runs from the ``pt_ready`` port through the tracker's count update. The port's
budget is 460 ps (the macro's 440 ps and the top's pin buffer), which leaves about 400 ps for logic that
decides the counts of all 32 entries. With ideal clocks it misses by 51 to 55 ps. With the clock trees that
synthesis expects it lands between +3 and -2 ps, because the input delay then counts from the registers'
mean clock arrival, and layout will take that margin. The plan lets a ready input drive only the load
enable of the registers that it qualifies in its own cycle, so the fix belongs in the tracker, for example
by freeing the accepted commit's entry one cycle after ``pt_ready``.

We tried SLVT on control. It won only 6 ps on that path (a miss of 45 ps) and took 20.9% of the cells, so
every level stays at RVT and LVT for now, with no SLVT against the 28% bound.

Every netlist of both runs was proved equal to its RTL, with ``scan_en`` held at 0 and ``scan_out`` left
out. The early sign-off check (constraints, exceptions and constrained endpoints in both modes) passed on
the netlists of all three levels. Control's crossings passed the sign-off crossing check on its synthesized
netlist: 1,167 crossings under five listed schemes.

Not checked
-----------

- The top's paths into and out of the partitions are timed against guesses for the black boxes. They are
  timed properly only once the partitions' timing views exist.
- The top's crossings were not checked, because the sign-off command needs the partitions' LEF views for
  that.

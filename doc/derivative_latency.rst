Held read latency at 16 channels
================================

After its sustained phase, the workload run of the testbench sends two pages alone to an idle macro, an INT4
page and then an INT2 page, whose R beats are held back until all 33 bursts of the page have been requested. From the edge at which
R resumes, nothing else moves on either AXI4 manager, so the edge at which the page's commit is first offered
on ``pt_valid`` is fixed by the RTL's pipeline alone. The bench holds that edge as a limit
(``INT4_LATENCY`` and ``INT2_LATENCY``, tb/kvq_tb.sv "HELD READ LATENCY"), equal to the RTL's latency, so
that one extra cycle anywhere on the path fails the run. At 8 channels a cycle the limits are 1,074 and 946
edges. The derivative's bench (derivative/tb16.patch) sets 802 and 674. This section derives both figures
from the RTL stage by stage and shows that the simulation gives them.

Edges are counted as the bench counts them: the value of its edge counter at the edge that samples an event,
less its value when R resumes. The pipeline is the same RTL at both channel counts; only ``LANE_CHANNELS`` in
``kvq_pkg`` differs, and with it ``GROUPS = 128 / LANE_CHANNELS``.

Stages
------

The INT4 page, with the edge at which each stage boundary is sampled. The INT2 page is the same up to the
drain, which reads half as many words, so every edge from the last drain read on is 128 lower.

.. list-table::
   :header-rows: 1

   * - stage boundary
     - 16 channels
     - 8 channels
     - cycles and where they come from
   * - R resumes
     - 0
     - 0
     -
   * - first R beat accepted
     - 1
     - 1
     - 1: the memory raises RVALID on the edge after R resumes
   * - first INT8 word staged (the stager's word register)
     - 6
     - 6
     - 5: read manager's east register, halfway stage (``kvq_links``), lane port register, landing slot with
       the stager's pick, word register
   * - last token's first word (token 31, word group 0)
     - 254
     - 254
     - 248: the stager writes one 128-bit word of 16 INT8 channels a cycle, four a 512-bit beat, whatever
       ``LANE_CHANNELS`` is, and tokens 0 to 30 are 31 x 8 words. R keeps ahead of it: six landing credits,
       then one beat per four cycles (the page's 64th beat at 239, its two scale beats at 243 and 247, so
       the lane holds both old-scale halves from 251, before token 31)
   * - first scale step issued
     - 255
     - 255
     - 1: a word group's maxima are final in the cycle after its word of token 31
   * - last scale step issued, requantizer starts
     - 270
     - 286
     - ``STEPS - 1``: a step takes ``LANE_CHANNELS / 2`` channels, so a page has ``256 / LANE_CHANNELS``
       steps, 16 (32), one a cycle. Step ``s`` needs word group ``s x LANE_CHANNELS / 32`` final, which it
       always is, so no step waits. ``gain_ready`` rises on step ``STEPS - 2`` and the requantizer starts
       in the cycle of the last step
   * - last requantizer issue
     - 525
     - 797
     - ``PAGE_CYCLES - 1``: ``TOKENS x GROUPS = 4096 / LANE_CHANNELS``, 256 (512) issues, one a cycle
   * - last code (``code_last``), packed buffer full
     - 529
     - 801
     - 4: three pipeline stages and the code register
   * - drain starts
     - 530
     - 802
     - 1: the drain starts on a full buffer
   * - last drain read
     - 786
     - 1058
     - 256 for INT4, 128 for INT2: 64-bit words, one a cycle. The 16 stream credits come back 14 cycles after
       their word, so the drain never waits
   * - last W beat accepted
     - 793
     - 1065
     - 7: lane stream register (2), the write manager's capture register, burst scheduled on its eighth word,
       order queue to the W register, two beats
   * - last B accepted
     - 795
     - 1067
     - 2: the memory answers a burst on the edge after it completes
   * - commit offered (``pt_valid``)
     - **802**
     - **1074**
     - 7: response register, page count full, page-complete report, control's port register, tracker entry
       done, commit candidate register, page-table register

The sum is

    latency = 274 + 256 / LANE_CHANNELS + 4096 / LANE_CHANNELS + words

with ``words`` 256 for INT4 and 128 for INT2. At 16 channels this gives 274 + 16 + 256 + 256 = 802 (INT4)
and 274 + 16 + 256 + 128 = 674 (INT2); at 8 channels, 1,074 and 946. The derivative is 272 edges faster on
both pages: 256 in requantization and 16 in the scale steps. Control's side is off the path at both counts:
its maxima request leaves at 255, the report comes back from 266 to 297 and the page's two scale bursts
are on AW from 324, long before the first data burst at 544.

Measured
--------

Every workload run of the derivative's bench prints both latencies with their limits, and the held page's
port edges (last data beat on R, first data burst on AW, last W beat, last B). With the lane at 16 channels
(build/kvq16/rtl) the simulator gives:

.. list-table::
   :header-rows: 1

   * - page
     - offered
     - last data beat on R
     - first data burst on AW
     - last W beat
     - last B
   * - INT4
     - 802
     - 239
     - 544
     - 793
     - 795
   * - INT2
     - 674
     - 239
     - 544
     - 665
     - 667

The project's simulator gave these at commit 742d8e9 with ``make kvq16-latency-report``, and Verilator the same in the bench
check of ``signoff run signoff/kvq16_lane.toml --only lock,design,bench,coverage,mutants`` at 742d8e9
(run ``workload``). The edges inside the lane and the write manager in the table of stages were read from the
RTL's signals with a probe in a scratch copy of the bench, not committed, on the RTL of ecbf7d8 (unchanged
since); the same probe on the 8-channel RTL gave the 8-channel column, 1,074 and 946.

``make kvq16-bench-test`` (at 742d8e9) runs the workload from copies of the derivative's bench with each
limit one edge lower. Both stop: ``page 810815 (INT4) offered 802 edges after R resumed, more than 801`` and
``page 81083a (INT2) offered 674 edges after R resumed, more than 673``; the bench as patched passes. The
limits are therefore exact. Built in Verilator with the sign-off command's options, in a scratch folder,
the two copies stop on the same lines; so does the copy with ``PAGE_PERIOD`` one edge lower (``back to back:
257 edges, more than 256``).

Back-to-back pages
------------------

The workload then pushes four pages a lane (INT4, INT2, INT2, INT4) with W held until the first three of
every lane have been read, and releases W. A lane's third page starts at some edge ``s``, as the drain of its
first page comes down to four words. Its fourth page is staged in time and waits only for the gain array:
the third page releases it at its issue index ``(TOKENS - 1) x GROUPS - 7`` (241 at 16 channels, 489 at 8),
the fourth page's steps issue from the edge after, and the requantizer starts it on its last step, since
``gain_ready`` rises on the step before:

    start of the fourth page = s + (TOKENS - 1) x GROUPS - 7 + 256 / LANE_CHANNELS

which is ``s + 241 + 16 = s + 257`` at 16 channels (``s + 521`` at 8, the workload's 521 cycles a page).
Both pages' first data bursts follow their last codes by the same path, because the third page is INT2 and
its drain is over long before the fourth page's starts, so the bench requires the fourth page's first data
burst at most ``PAGE_PERIOD`` = 257 edges after the third's on every lane. It measures 257 on all four.

The limit matters at 16 channels only. A packed buffer is claimed again by the page after next, and in the
RTL it turns free at its own page's last code. The sign-off mutant that frees it at the other buffer's last
code instead makes the fourth page wait for the third page's last code, which frees the buffer from
``s + 260`` at 16 channels (``s + 516`` at 8). At 8 channels that comes before the gain release lets the
fourth page start at ``s + 521``, so no run can tell the two apart (doc/verification.rst, "Mutants", lane
12). At 16 channels it comes after ``s + 257``: the mutant starts the fourth page at ``s + 260``, and the
bench measures 260 edges and stops.

Redoing the figures
-------------------

A change of the RTL on this path moves both latencies by the same number of edges unless it touches the
drain's rate. ``make kvq16-latency-report`` runs the workload at 16 channels from a copy of the derivative's
bench with its three limits raised to 1,000,000, and prints each measured latency and the back-to-back period
beside the limits that derivative/tb16.patch holds, with the port edges above. The port edges split the path into staging (R
resumes to the last data beat on R), scale steps and requantization with the pack (to the first data burst),
the drain and the write manager (to the last W beat) and the commit (last W beat to the offer). A change in
the write path shows in the last two; the stages above tell which term of the sum it changes. The new
figures go into ``INT4_LATENCY``, ``INT2_LATENCY`` and ``PAGE_PERIOD`` in derivative/tb16.patch, and ``make
kvq16-bench-test`` then shows them exact.

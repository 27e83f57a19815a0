Purine-KVQ verification
=======================

The top-level testbench ``kvq_tb`` drives ``kvq_top`` (instance ``dut``) only through its ports and checks
every result against the specification in doc/interface.rst. It surrounds the macro with the parts of the
accelerator that it talks to: the HBM controller on both AXI4 managers, four attention-engine lookup clients,
the page-table client and an AHB-Lite fabric master. A run is chosen with ``+test=NAME`` and a seed with
``+seed=N``; the ``clk`` period comes from ``+period_ns``, and ``hclk`` runs at 2.0 ns from a 0.37 ns
offset, so that at 0.888 ns the two clocks never share an edge. Every run ends with ``BENCH PASS`` as its
last line, or with ``BENCH FAIL:`` and the reason, the ``clk`` edge and the time.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - file
     - part
     - checks
   * - ``tb/kvq_tb.sv``
     - clocks, resets, the register model, source pages, the runs
     - register values and responses, ``ahb_irq``, the drain of every pushed page
   * - ``tb/kvq_ref_pkg.sv``
     - reference arithmetic: E4M3 decode, new scale, ``R``, ``u``, ``v``, code, residual clamp, packing
     - the bit-exact page and scales at each commit, and a reconstruction bound
   * - ``tb/kvq_tb_pkg.sv``
     - shared state: sparse memory, the record of every pushed page, agent settings
     -
   * - ``tb/kvq_tb_axi_mem.sv``
     - AXI4 read and write slaves with random ready and valid gaps, a hold on the second scale beat of a page,
       error injection on chosen R beats and B responses
     - valid held until ready, payload stable, burst shape, alignment, WLAST, reads in row order of queued
       sources only, writes only into queued destination frames and each burst once, RREADY under RVALID in
       the workload's steady state
   * - ``tb/kvq_tb_lookup.sv``
     - one attention engine: random and directed lookups, hits held and released
     - every response exactly 4 edges after acceptance, ready high outside reset and low in it
   * - ``tb/kvq_tb_tracker.sv``
     - reference of the tracker's answers
     - every lookup and release answer, no commit offered while a reader is counted
   * - ``tb/kvq_tb_pagetable.sv``
     - page-table client with random ``pt_ready``
     - payload stable until ready, destination and format from the age rule, all bursts written and all B
       responses in before the offer, no commit after an error, the destination frame at the commit
   * - ``tb/kvq_tb_ahb.sv``
     - AHB-Lite master with pipelined word transfers
     - the two-cycle ERROR response, HREADYOUT and HRESP on an idle bus, OKAY while the core is in reset

Source pages are generated in three kinds: random data with random old scales (zero, subnormal, 448 and
codes with bit 7 set among them), boundary pages whose channel maxima land on E4M3 ties and on saturation
for both formats, and residual pages. In a residual page half the channels hold 118 at old scale 1.0 (new
scale 16, codes saturated at 7, last token 0 on even channels) and the other half start with a token of 4
that codes to 0 only from a zero residual. The halves swap from page to page, so every lane meets both
orders.

Lookup answers
--------------

We take the four stages of the lookup path literally. A request accepted at edge ``E`` is captured at ``E``
and compared in the cycle that ends at ``E+1``, where its count is written, and its response is sampled at
``E+4``. A commit counts as issued for that compare when ``pt_valid`` for the page is sampled high at
``E+1``, and as issuing when it is first sampled high at ``E+2``. In the base revision both answer retry and
are not counted; with ``+eco_ctrl`` an issued commit answers miss, and a commit that rises while a lookup for
its page is in compare is an error.

A page is known to be in the tracker for requests accepted from the first edge with ARVALID for its reads
until its commit is accepted. Before that the model accepts miss or hit, and counts the hit when it comes.
After an R or B error the page may retire as soon as its count is 0, so a lookup then may also answer miss.
Releases are only sent for hits the engine holds, as doc/integration.rst requires.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - covers
   * - ``workload``
     - 48 INT4 pages, memory without stalls, light lookups; prints ``FIGURE cycles_per_page`` (commits 8 to
       40), ``channels_per_cycle`` (CAPABILITY[7:0]) and ``push_cycles``; RREADY must stay high under RVALID
       between those commits
     - R1, R8, R16, staging_credits
   * - ``mixed``
     - INT2 and INT4 pages with ages across the 16-bit wrap and at the threshold, boundary and residual
       pages, young pages that hold the head until NOW moves, moderate back-pressure and lookups
     - R6, R12, residual_saturation
   * - ``race``
     - a count driven to 15 by four lookups on one edge, releases beside lookups, lookups on all ports while
       a commit waits on ``pt_ready``, a lookup swept over each edge around the commit's issue, then random
       short hits on pages in flight; fails if a directed case was not reached
     - R2, R4, R7, R11, commit_race
   * - ``backpressure``
     - random ready and valid gaps on every AXI channel and ``pt_ready``, AW or W held off for hundreds of
       cycles, heavy lookups; eight INT2 and INT4 pages whose second scale beat comes 120 cycles after the
       first, so that a lane's scale step reaches channel 64 before those old scales are in; then 40 pages
       with ``pt_ready`` low until all 32 tracker entries hold finished
       pages, where STATUS must read 32, QUEUE_FREE 248 and the last eight pages stay unread, before the held
       pages commit together
     - R10
   * - ``errors``
     - SLVERR and DECERR on a data beat, the scale beat, one B, the last B and every B of a page, with good
       pages between; ERR_STATUS, ERR_LO, ERR_HI, W1C clearing and ``ahb_irq`` with IRQ_ENABLE on and off;
       then 28 pages with ``pt_ready`` low, so that page ``k`` holds tracker entry ``k``, where pages 22 to 24
       fail on a data beat and wait to retire together and the count of page 25 is driven to 15 with releases
       beside lookups; ERR_LO and ERR_HI must name one of the failed pages, and 28 good pages then reuse the
       same entries and must all commit
     - R5, R7
   * - ``queue``
     - register reset values, read-only and unmapped addresses, byte and halfword sizes; 256 young pages
       fill the queue, three more pushes must answer ERROR at once, other registers stay reachable, and a
       lower threshold drains all 256; then 12 pushes as DESC_LO and DESC_HI pairs with no idle cycle, with
       ``clk`` stretched to 12 ns, so the descriptor FIFO fills and HREADYOUT must wait; the ninth page is young,
       so the eight ahead of it must commit while it and the three behind stay unread until NOW moves
     - R3, R13, queue_full
   * - ``core_reset``
     - ``rst_n`` while engines hold hits, accesses during the reset, then traffic again; ``rst_n`` on each
       edge of a register write and read and of a push, at the minimum length, with an access on the first
       cycle after
     - R3, R15, core_reset_readers
   * - ``fabric_reset``
     - ``hrst_n`` in mid-traffic (commits must go on), on each edge of a register write's crossing (the
       register holds the old or the new value) and of a push (a completed push is taken exactly once); an
       access on the first cycle after ``hrst_n`` ends; QUEUE_FREE after each of seven pushes with the
       scheduler stopped, and across a minimum-length ``hrst_n`` at 254, 251 and 254 behind a young head
     - R3, R14, fabric_reset_write
   * - ``both_resets``
     - both resets on each edge of a write with pages in flight, in three release orders; a write on the
       first cycle after both end
     - R3
   * - ``random_start``
     - boundary and residual pages from a random register state (with ``+verilator+rand+reset+2
       +verilator+seed+N``)
     - reset of every state

Every run also checks the data of every committed page bit for bit, the lookup latency and answers, and the
AXI protocol. A run that never reaches a directed case, or a page that never commits or retires, fails.

The plusargs ``+eco_lane`` and ``+eco_ctrl`` (``+eco`` for both) switch the reference to the ECO revisions:
the halved INT2 residual and the control ECO's answers.

Four-state simulation
---------------------

A short bench for each level (``tb/fourstate/``) starts every register and memory unknown, drives every input
to a known value, holds both resets for their minimum length (32 ``clk`` and 8 ``hclk`` cycles) and then checks
in every cycle, in its own clock domain, that no control output is unknown or floating: the valid, ready,
last and response outputs, status codes, HREADYOUT, HRESP and ``ahb_irq``. Payload under a valid (data,
addresses, page numbers) and ``scan_out`` are not checked. The lane runs an INT4 and an INT2 page, control
four register writes, a push, ten lookups and a commit, and the top 33 read and 34 write bursts and a commit.
The same benches run on each level's netlist with the kit's cell models and no delays
(``make fourstate-netlist-LEVEL``). ``make fourstate-test`` forces an unknown into the lane's landing count and
passes only when the bench fails. A reset shorter than the minimum still leaves every output known, so it
cannot serve as that failing case.

Scan shift simulation
---------------------

``tb/scan/scan_chains.py`` traces every chain of a level's netlist (with the partitions' netlists under the
top) from ``scan_in`` to ``scan_out`` through buffers, inverters and partition ports, and checks it against the
layout's chain report. ``tb/scan/scan_shift_tb.sv`` then holds ``scan_en`` high, clocks ``clk`` and ``hclk`` at
100 MHz and shifts 876 bits (random, alternating, walking one and walking zero) through every chain; each
output must equal its input delayed by exactly the chain's length, inverted where the chain has an odd
number of inversions, and nothing may be unknown once the chain is flushed. ``make scan-shift-test`` cuts one
link and swaps two in copies of the lane's netlist and passes only when both fail. The simulation has no
delays, so hold on the shift paths is left to timing, and no capture cycle is simulated.

Not covered
-----------

- Scan shift in the testbench: ``scan_en`` and ``scan_in`` are held at 0 there; the scan shift simulation
  covers the chains.
- The ECO revisions: the reference supports them, but no ECO RTL has been run.
- The order of commits and the lane rotation of reads are not checked, since the specification leaves them
  open, nor which failed page is logged when several retire together (only that it is one of them).
- Stray releases (more releases than hits) are never sent, because the integration rules forbid them.
- The release time of the fabric reset synchronizer. Releasing it one ``hclk`` edge early only takes a wait
  state off the first access after ``hrst_n``, and the specification bounds that wait only from above.

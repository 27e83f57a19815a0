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
       between those commits. Then an INT4 and an INT2 page alone on an idle lane, with R held until all 33
       bursts of the page are requested, so that its scale beats reach the lane ahead of its last token; the
       commit must be offered at most 1,074 (INT4) and 946 (INT2) edges after R resumes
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
       pages commit together; last, 24 pages with W ready 15% of the time, INT2 on even lanes and INT4 on odd
       ones, so that an odd lane's next page is read after the following lane's and the scale engine meets
       the lanes out of turn
     - R10
   * - ``errors``
     - SLVERR and DECERR on a data beat, the scale beat, one B, the last B and every B of a page, with good
       pages between; ERR_STATUS, ERR_LO, ERR_HI, W1C clearing and ``ahb_irq`` with IRQ_ENABLE on and off;
       then 28 pages with ``pt_ready`` low, so that page ``k`` holds tracker entry ``k``, where pages 22 to 24
       fail on a data beat and wait to retire together and the count of page 25 is driven to 15 with releases
       beside lookups; ERR_LO and ERR_HI must name one of the failed pages, and 28 good pages then reuse the
       same entries and must all commit; then 32 pages with ``pt_ready`` low and no lookups, where pages 12,
       29 and 30 fail and become ready to retire in the same cycle, and STATUS must count each out
     - R5, R7
   * - ``queue``
     - register reset values, read-only and unmapped addresses, byte and halfword sizes, HRDATA held at the
       last read's data through a register write; 256 young pages
       fill the queue, three more pushes must answer ERROR at once, other registers stay reachable, and a
       lower threshold drains all 256; then 12 pushes as DESC_LO and DESC_HI pairs with no idle cycle, with
       ``clk`` stretched to 12 ns, so the descriptor FIFO fills and HREADYOUT must wait; the ninth page is young,
       so the eight ahead of it must commit while it and the three behind stay unread until NOW moves
     - R3, R13, queue_full
   * - ``core_reset``
     - ``rst_n`` while engines hold hits, accesses during the reset, then traffic again; ``rst_n`` on each
       edge of a register write and read and of a push, at the minimum length, with an access on the first
       cycle after; ``rst_n`` with W held off for two pages, while control's scale sender holds a word
       without stream credits, after which eight pages must commit with their own scales
     - R3, R15, core_reset_readers
   * - ``fabric_reset``
     - ``hrst_n`` in mid-traffic (commits must go on), on each edge of a register write's crossing (the
       register holds the old or the new value) and of a push (a completed push is taken exactly once); an
       access on the first cycle after ``hrst_n`` ends; ``hrst_n`` 5 ns after a write's address phase, which
       must leave the register unchanged; a byte write on the first cycle after ``hrst_n`` rises, which must
       get ERROR after exactly 2 wait states; QUEUE_FREE after each of seven pushes with the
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
the halved INT2 residual and the control ECO's answers. ``$test$plusargs`` matches by prefix, so the
testbench reads ``+eco`` only when neither ``+eco_lane`` nor ``+eco_ctrl`` is given.

Fabric reset on a torn edge
---------------------------

``hrst_n`` reaches control's fabric half asynchronously, so an edge that it cuts can find some flops in reset
and the rest not; a simulation with zero delays never shows that. ``make fabric-tear-bench`` runs a patched
copy of the bench (tests/fabric_tear/tear.patch) with one more run, ``fabric_tear``: six rounds each fill the
descriptor FIFO's four slots with pages that then commit, and cut the next push's DESC_HI data phase with
``hrst_n`` at 0.3, 1.0 or 1.7 ns into it. In every other round the bench sets the FIFO's Gray write pointer,
just after the cut edge, to the value that it would have taken, as if its flops had seen the reset an
``hclk`` edge after the slot's. The push may be taken or dropped; a slot that still held a committed page
would make the bench read a page that is not in flight. ``make fabric-tear-bench-test`` runs it on the RTL
before the fabric reset's mend (tests/cases/fabric_tear/unmended.patch), where it must stop on such a read.
Both run in CI. The case emulates the one split that decides a push; other splits of the same edge (the
crossing's address and data against its request) are argued in doc/plan.rst, "Clocks, resets and modes",
not simulated.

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

A level fails when a chain report is missing or a chain is matched to none, which the tracer itself lets
pass. The ECO revision's chains are checked against the base's reports, since its ECO stage keeps every
scan connection. The third revision's metal-only change splices a spare flop into control's clk chain, so
``make REVISION=metal scan-shift`` reads control's report from ``build/kvq_ctrl_metal`` and the others from
the base. Two targets show that this check fails where it must, on control's netlist of the revision checked.
``make scan-shift-report-test`` hands it ``tests/cases/scan_shift/kvq_ctrl_clk_short.rpt`` (the clk chain one
flop short) and a missing report. ``make scan-shift-splice-test`` splices a free spare flop into the clk chain
of a netlist copy (``scripts/scan_splice.py``): with the matching report the chain must shift one flop longer
with one inversion more, and with the revision's own report, which is then one flop short as the ECO
revision's is for the third, the level must fail.

Mutants
-------

The sign-off mutants check inverts or sticks one bit of the RTL and runs the whole bench on each mutant. The
table lists the survivors of the earlier draws by level and number, with the run that now kills each one or
the reason why no sequence at the macro's ports can tell it apart. Every argument assumes ``scan_en`` low, as
the specification requires in functional mode.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - verdict
   * - control 21
     - in the scale engine's round robin, bit 1 of the lane picked when lane ``last_lane + 1`` is not waiting
       is forced to 0, so lane 2 is served as lane 0 and lane 3 as lane 1
     - killed by ``backpressure`` (the throttled W phase): a page gets another lane's new scales
   * - control 24
     - ``cross_request`` also rises and falls while the fabric reset is in, the crossing is not running, the
       bus is not waiting or the core reset is seen
     - killed by ``fabric_reset``: with ``hrst_n`` falling 5 ns after the address phase, the request rises on
       the edge that first sees the reset, so the core takes the write
   * - control 29
     - in the failed-page pick, the found flag after entry 29 is forced to 0, so entry 30 is picked beside the
       lowest ready entry below it
     - killed by ``errors``: pages 12 and 30 retire in one cycle with one retirement counted, and STATUS stays
       at 1
   * - control 104
     - the core's read data register also loads on register writes
     - killed by ``queue``: HRDATA shows the old value of NOW, not the last read's data, as the write completes
   * - top 28
     - the first stage of the fabric reset synchronizer has no reset, so the synchronized reset releases one
       ``hclk`` edge after the pin
     - killed by ``fabric_reset``: the byte write on the first cycle after ``hrst_n`` gets ERROR after 1 wait
       state instead of 2
   * - control 101
     - the scale sender's buffer valid flag is not reset, so it keeps its value through a core reset
     - killed by ``core_reset`` (``rst_n`` with W held off): the sender leaves the reset with a full buffer and
       streams its four words, which shift the scale bursts of the next page, so its new scales mismatch
   * - lane 21
     - bit 1 of the count of final maxima groups is forced to 0 while the last token lands, so the count
       runs 1, 0, 1, 4, 5, 4, 5, 8
     - killed by ``workload``: when a page's scale beats are in the lane before its last token, the scale
       step of group 0 stalls for a cycle while the count reads 0, and the held INT4 page is offered 1,075
       edges after R resumes instead of 1,074. In the other runs the scale steps never wait on the count
       alone, so the change moves no edge in them
   * - control 9
     - the scheduler's ``job_fmt`` toggles in every cycle without ``take`` instead of holding
     - unobservable: ``take`` never comes in two cycles running, and the dispatcher captures ``job_fmt`` in
       the cycle after ``take``, before the first toggle. The captured copy is used only while that job is
       valid, by the lane queue and the write manager's page ring, whose registers load only on the job
   * - lane 8
     - the test pin of the pack's stream clock gate is inverted, so the stream register loads in every cycle
     - unobservable: in a cycle with the stream valid both versions hold the word read in the cycle before.
       The top reads the stream data only into its gather words, whose clock gates open only with the
       registered stream valid, so a word loaded outside a valid cycle never reaches an AXI pin
   * - lane 96
     - the format of a packed buffer is written in every cycle except the one with the page's last code
     - unobservable: the format is read only when the buffer's drain starts. Until the last code, every write
       to that buffer's format carries the page's own format. Another format reaches it only after the
       following page has ended, at least 512 cycles after that page started. The page's own drain starts
       within a few cycles of that start, because the following page can start only once the drain ahead of
       it is down to four words
   * - lane 12
     - a packed buffer stays busy until the last code of the other buffer's page, not of its own
     - unobservable: pages alternate between the two buffers, so buffer ``b`` now clears at the last code of
       the page after its own. If that page starts at cycle ``s``, its code of index 511 leaves the
       requantizer at ``s + 515`` and ``b`` is clear from ``s + 516``. The page that claims ``b`` next cannot
       start before ``s + 521``: the requantizer starts only on ``gain_ready``, the scale unit starts that
       page's steps at ``s + 490`` at the earliest (after the gain release at index 489), and raises
       ``gain_ready`` when its step 30 issues, 31 cycles later. The buffer's free flag is therefore the same
       in every cycle in which a claim can read it

Not covered
-----------

- Scan shift in the testbench: ``scan_en`` and ``scan_in`` are held at 0 there; the scan shift simulation
  covers the chains.
- The ECO revisions in the base runs: the base runs check the base RTL only, and the patched RTL runs the
  directed ECO runs described below.
- The order of commits and the lane rotation of reads are not checked, since the specification leaves them
  open, nor which failed page is logged when several retire together (only that it is one of them).
- Stray releases (more releases than hits) are never sent, because the integration rules forbid them.

ECO revisions
-------------

The ECO revisions are run from patched copies of the frozen sources. ``make eco-sources`` (eco/eco.mk) copies
rtl/ to build/eco/rtl and applies eco/lane.patch and eco/ctrl.patch, and copies tb/ to build/eco/tb and
applies eco/tb.patch. A copy is rebuilt only when a patch or a file of the tree changes in content. The bench
patch includes ``tb/eco/kvq_tb_eco.svh``, which holds the two ECO runs, and adds them to the run list.

Each level has its own design description, and the level's own RTL comes from the patched copy while the
rest of the macro in the testbench stays at the base:

.. list-table::
   :header-rows: 1

   * - level
     - design
     - patched RTL
     - plusarg
     - runs
   * - lane
     - designs/kvq_lane_eco.json
     - the lane
     - ``+eco_lane``
     - the ten base runs, ``mixed +seed=2``, ``eco_residual``
   * - control
     - designs/kvq_ctrl_eco.json
     - control
     - ``+eco_ctrl``
     - the ten base runs, ``race +seed=3``, ``eco_tracker``
   * - top
     - designs/kvq_top_eco.json
     - all of it
     - ``+eco``
     - the ten base runs, ``eco_residual``, ``eco_tracker``

The sign-off command allows twelve runs, so each level keeps the seed repeat that exercises its own change
and the top drops both. ``make eco-bench-LEVEL`` runs the sign-off command's lock, design and bench checks on
signoff/LEVEL_eco.toml. The twelve runs of each level take 32 to 36 s of simulation, within the 40 s that the
design descriptions allow.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
     - change
   * - ``eco_residual``
     - 15 pages in the order INT2, INT2, INT4, read only after all are pushed. Channels ``4k`` and ``4k+1``
       have old scale 1.0 and a -128 at token 1, so that ``u`` equals ``x``. Their token pairs leave an odd
       negative residual (-1 to -63) and then land on the code boundary, where a halving that rounds towards
       zero would give code 1 instead of 0. Token 0 is 64 after a page that ends on -64. Channels ``4k+2`` and
       ``4k+3`` have old scale 16.0, where the INT2 scale saturates at 448, and alternate 60 and 7 of either
       sign, so that every 60 clamps the residual and the 7 after it codes differently unless the clamp comes
       before the halving. The run counts, from the pages in memory, the tokens decided by each rule and
       fails if any count is 0.
     - lane: halved INT2 residual, rounding towards minus infinity, token 0, clamp; INT4 unchanged
   * - ``eco_tracker``
     - holds the last B response of each INT4 page and measures, on a first page, the delay from its release
       to the commit offer. A lookup on lk0 is then put in compare in the cycle the commit would issue (offset
       -2), accepted in the issuing cycle (-1) and one cycle later (0), each once with ``pt_ready`` high and
       once with ``pt_ready`` low for 24 edges of the offer and lookups on lk2 and lk3 meanwhile. At -2 the
       lookup must hit and the commit must wait until its release has been compared; at -1, at 0 and under the
       offer the lookups must miss. Then the four cases of doc/model.rst (``commit_race``,
       ``issued_lookup``, ``retire_race``, ``reuse``)
     - control: miss after the commit issues, one-cycle commit hold
   * - base runs with the ECO plusarg
     - the reference expects the halved INT2 residual at every commit and the control ECO's answers for
       every lookup, and fails if a commit rises while a lookup for its page is in compare
     - both, over the base traffic

The answers of the directed cases are taken at the ports, by the accepting edge of each request, besides
the tracker reference's own check. The ``eco_residual`` run finds 8,960 odd negative residuals, 10,240 clamped
residuals, 3,732 INT4 tokens that a halving would have changed and 884 first tokens that a carried residual
would have changed. Its count of first tokens assumes that page ``k`` follows page ``k - 4`` in its lane,
which the rotation of the lanes gives but the run does not observe.

The offsets of ``eco_tracker`` on the ECO RTL, with the offer edge and the edge the commit would have had
without the lookup:

.. list-table::
   :header-rows: 1

   * - case
     - lk0
     - offer edge (without the lookup)
   * - offset -2
     - hit
     - 2648 (2604)
   * - offset -1
     - miss
     - 3775 (3775)
   * - offset 0
     - miss
     - 4942 (4942)
   * - offset -2, back-pressure
     - hit
     - 6150 (6106)
   * - offset -1, back-pressure
     - miss
     - 7318 (7318)
   * - offset 0, back-pressure
     - miss
     - 8482 (8482)

The sustained workload measures the same throughput on both revisions, because the hold delays only a
commit whose page has a lookup in compare, and the workload's lookups are light:

.. list-table::
   :header-rows: 1

   * - configuration
     - ``FIGURE cycles_per_page``
   * - base lane, control and top
     - 521
   * - lane ECO, control ECO, top ECO
     - 521

Both directed runs also pass on the base RTL without an ECO plusarg, and fail on it with one:
``eco_tracker +eco_ctrl`` stops at its first case (commit issued while the lookup was in compare) and
``eco_residual +eco_lane`` at the first INT2 token after a clamped residual.

The control ECO lengthened the ``errors`` run from 54,822 to 98,293 edges with the same 66 commits, as
measured before that run gained its case with every tracker entry in use. The time goes to drains under
lookups at 200 per mille on a pool of a few pages. The first drain (four pages) ends at edge 17,508 against 6,535 on the
base, and only after the drain stops the lookups 3,000 edges before its deadline. A probe of the tracker in
a scratch copy of the testbench showed that the hold acted once in those 17,000 edges. The last page waits
because it is the only page left in the lookup pool, and the four engines keep its reader count between 7
and 15, which holds a commit back in the base revision too. The base run meets a count of 0 earlier only
because its random draws have diverged from the ECO run's by then.

The whole sign-off runs of the three ECO configurations (runs/release-1.rst) ran the bench, gate simulation,
coverage and mutants on the patched RTL. The mutants that survived there are the ones argued above for the
base (lane 8, 12 and 96, control 9), each at the same line of the patched copy.

Third revision
--------------

The third revision's bench is the ECO revision's with eco/tb_metal.patch, which adds
``tb/eco/kvq_tb_metal.svh``; ``make metal-sources`` builds it in build/metal/tb beside the patched RTL. The
plusarg ``+metal`` sets ``+eco_ctrl`` as well, keeps IRQ_ENABLE bits 1:0 in the register model and makes
six runs go on, after their own sequence, with the IRQ_ENABLE[1] cases of their kind. Both levels already hold
the twelve runs that the sign-off command allows, so the cases ride on those runs, and every entry of
designs/kvq_ctrl_metal.json and designs/kvq_top_metal.json carries ``+metal``: without it the ``queue`` run
stops on the third revision's RTL, where a write of all ones to IRQ_ENABLE reads back 3. Each group also runs
alone as a ``metal_`` run. Without ``+metal`` the bench behaves as the ECO revision's.

.. list-table::
   :header-rows: 1

   * - run with ``+metal``
     - alone
     - cases
   * - ``queue``
     - ``metal_registers``
     - IRQ_ENABLE reset value and read-back of 2, 1, 3, 0 and of words with bits 31:2 set, which must read
       as their bits 1:0; ``ahb_irq`` stays low without an error flag
   * - ``errors``
     - ``metal_errors``
     - two failures with IRQ_ENABLE 3, then ERR_STATUS[0] cleared alone: ``ahb_irq`` stays high; with
       IRQ_ENABLE 2 the first failure leaves it low, the second raises it and clearing bit 0 keeps it high;
       ERR_STATUS[1] cleared beside bit 0 with IRQ_ENABLE 2: it falls; with IRQ_ENABLE 1, clearing bit 0
       lowers it and setting IRQ_ENABLE[1] raises it again. Each change through bit 1 is then made through
       bit 0 (enable, disable, clear, and a failure released at the same offset), and both must take the same
       number of ``hclk`` edges
   * - ``eco_tracker``
     - ``metal_same_cycle``
     - a write of IRQ_ENABLE[1] beside a failure that sets ERR_STATUS[1], swept over the ``clk`` edge of the
       failure, described below
   * - ``core_reset``
     - ``metal_core_reset``
     - ``rst_n`` alone with pages in flight and ``ahb_irq`` high through bit 1 alone: ``ahb_irq`` falls
       once, three ``hclk`` edges after the core domain's first edge in reset, every register reads its reset
       value, and ``ahb_irq`` stays low through IRQ_ENABLE 2 and a first failure until a second one; then an
       IRQ_ENABLE write 0 to 5 ``hclk`` cycles after ``rst_n`` ends, which must either answer ERROR and leave
       IRQ_ENABLE at 0 or take effect, and both kinds must occur
   * - ``fabric_reset``
     - ``metal_fabric_reset``
     - ``hrst_n`` alone with pages in flight and ``ahb_irq`` high through bit 1: it falls at the reset's first
       ``hclk`` edge, stays low through the reset and rises once, five edges after the pin; IRQ_ENABLE and
       ERR_STATUS keep 2 and 3. Then IRQ_ENABLE[1] written on the first cycle after ``hrst_n`` rises must
       answer OKAY and raise ``ahb_irq`` by three edges after its data phase
   * - ``both_resets``
     - ``metal_both_resets``
     - both resets with ``ahb_irq`` high through bit 1, in each order of release: it falls at the first
       ``hclk`` edge, and a write of IRQ_ENABLE on the first cycle after both end answers ERROR with no effect
       or takes effect

Every change of ``ahb_irq`` must come with an ``hclk`` edge, since it leaves an output register. The core
domain's own edges cannot be seen at the ports, so the bench takes its references as follows.

- ``rst_n``: the lookup ports are ready only outside the core domain's reset, so the edge at which
  ``lk0_req_ready`` falls is taken as the core domain's first edge in reset.
- ``hrst_n``: the interrupt's synchronizer and output register leave reset on control's ``hrst_n``, the
  synchronized fabric reset, which releases 2 ``hclk`` edges after the pin ("Resets"), so ``ahb_irq`` must be
  back 2 + 3 edges after the pin rises. The interface note's "three hclk edges after hrst_n rises" is read
  as control's ``hrst_n``; counted from the macro's pin it would be three.
- A register write: the core takes it after the address phase and before the data phase ends, so the change
  must fall from 3 edges after the address phase to 3 edges after the data phase.
- Bit 1 against bit 0: the two clocks repeat their phase every 111 ``hclk`` and 250 ``clk`` edges (222 ns).
  Compared cases start at ``hclk`` edges of the same phase against ``clk`` (anchors), so they cross between
  the clocks alike, and the interface note's "latency and crossing are those of bit 0" becomes an equal edge
  count. A failure is a page whose last B answers SLVERR, held until a chosen ``clk`` edge after an anchor.

In ``metal_same_cycle`` the write of IRQ_ENABLE[1] at an anchor takes effect at some ``clk`` edge W, and a
failure released at offset k sets ERR_STATUS[1] at F(k), k plus a fixed delay. At each offset the failure alone
(with IRQ_ENABLE[1] already set) and the write alone (with ERR_STATUS[1] already set) give one rising edge
each, and the two together must rise at the later of them. An offset whose failure alone rises before the
write alone has F(k) < W, and one whose failure alone rises after it has F(k) > W; the sweep starts at -3
and must meet the first before it stops at the second, so it passes an offset with F(k) = W.

Figures of the sign-off bench (Verilator) at commit 229094a, ``signoff run signoff/kvq_ctrl_metal.toml
--only lock,design,bench`` and the same for kvq_top_metal, identical at both levels:

.. list-table::
   :header-rows: 1

   * - case
     - ``hclk`` edges to the change of ``ahb_irq``, bit 1 and bit 0
   * - IRQ_ENABLE set, from the anchor
     - 7, 7
   * - IRQ_ENABLE cleared
     - 7, 7
   * - ERR_STATUS bit cleared
     - 7, 7
   * - failure released 8 ``clk`` edges after the anchor
     - 10, 10
   * - ``rst_n``, from the core domain's first edge in reset
     - 3
   * - ``hrst_n``, from the pin's rise
     - 5

The ``eco_tracker`` run's sweep rose at 7 ``hclk`` edges after the anchor with the write and the failure at
offsets -3 to 2, and at 8 at offset 3. The failure alone rose at 5 (-3, -2), 6 (-1, 0), 7 (1, 2) and 8 (3),
and the write alone at 7. IRQ_ENABLE writes after ``rst_n`` answered ERROR 0 to 3 ``hclk`` cycles after it
ends and OKAY at 4 and 5, and after both resets ERROR on the first cycle.

The cases lengthen six runs, in ``clk`` edges against the ECO level's bench (``signoff run
signoff/kvq_ctrl_eco.toml --only lock,design,bench`` at 229094a): ``errors`` 103,277 to 120,874,
``eco_tracker`` 13,750 to 37,446, ``fabric_reset`` 30,849 to 45,633, ``core_reset`` 31,190 to 39,127,
``both_resets`` 41,485 to 47,340 and ``queue`` 40,734 to 42,171; the twelve runs of control go from 434,537
to 505,843 edges. Run one after the other on a machine shared with other work, the bench check's simulation
time was 22.1 s for the ECO level and 29.2 s for kvq_ctrl_metal, within the 40 s of the design descriptions.
``signoff run signoff/kvq_ctrl_metal.toml --only coverage,mutants`` at 229094a gave 711 of 716 lines and 306
of 310 branches, as the ECO revision, and caught 28 of 30 mutants over all modules and 20 of 20 in control
logic. The survivors are mutant 9, control 9 of the table above, and mutant 8: in the decode of the
IRQ_ENABLE write, bit 0 of the register index is stuck at 1, so the decode also matches index 12, ERR_HI. That
is unobservable, because the fabric half answers a write to a read-only register with ERROR and starts no
crossing, so no write with that index reaches the core, and reads load no register (the ``queue`` run reads
IRQ_ENABLE after writes of other registers and sees the value written to it).

``make metal-bench-test`` runs each ``metal_`` run in the simulator on the third revision's RTL, where it must
pass, and on the ECO revision's (build/eco/rtl), whose IRQ_ENABLE has no bit 1, where it must stop with the
message in tests/cases/metal_bench/failures.txt. ``metal_registers`` stops on the read-back of 2,
``metal_errors`` when clearing ERR_STATUS[0] under IRQ_ENABLE 3 drops ``ahb_irq``, ``metal_same_cycle`` when
setting IRQ_ENABLE[1] with ERR_STATUS 3 never raises it, and the three reset groups when ``ahb_irq`` stays low
with IRQ_ENABLE 2 and ERR_STATUS 3 before their reset. Built at 229094a with the sign-off command's Verilator
command line for kvq_ctrl_metal, build/eco/rtl in place of build/metal/rtl, the twelve entries with ``+metal``
stop the same way in ``errors``, ``queue``, ``core_reset``, ``fabric_reset``, ``both_resets`` and
``eco_tracker`` and pass in the other six; the twelve entries of kvq_ctrl_eco, without ``+metal``, pass there
with the ECO level's edge counts.

Not covered here: the clear of ERR_STATUS[1] in the ``clk`` cycle of a failure that sets it is not swept (the
outcome depends on the order of the two edges, which the ports do not show within an ``hclk`` period); the
``clk`` edges at which a write or a failure takes effect are bounded and compared with bit 0, not seen; the
gate-level runs of the sign-off command were not made on the third revision.

16-channel derivative
---------------------

The derivative's bench is tb/ with derivative/tb16.patch, applied to a copy by ``make kvq16-sources``
(build/kvq16/tb, beside the derivative's RTL in build/kvq16/rtl); ``make kvq16-eco-sources`` applies it on top
of eco/tb.patch for the ECO copies. tb/ itself is unchanged, so the 8-channel bench runs as released. The patch
removes and weakens no check. In tb/kvq_tb.sv it

- makes the channel byte of ``CAPABILITY_VALUE`` 16 rather than ``kvq_pkg::LANE_CHANNELS``, so that the
  reset check of every run fails unless CAPABILITY reads ``00200410``; the workload also prints it as ``FIGURE
  channels_per_cycle``;
- sets the held read latencies to the derivative's exact ones, ``INT4_LATENCY`` 802 and ``INT2_LATENCY`` 674,
  derived stage by stage in doc/derivative_latency.rst;
- ends the workload with a new case, back-to-back pages: four pages a lane (INT4, INT2, INT2, INT4) with W
  held until the first three of every lane are read, after which each lane's fourth page's first data
  burst must follow its third's by at most ``PAGE_PERIOD``, 257 edges, the figure of the RTL
  (doc/derivative_latency.rst, "Back-to-back pages");
- prints, in the workload, the steady window's cycles without a W beat and its R beats, each held page's
  latency with its limit and its port edges (last data beat on R, first data burst on AW, last W beat, last
  B), and each lane's back-to-back period with its limit.

The new case rides on the workload run, because the design descriptions already hold the twelve runs that
the sign-off command allows; it lengthens the run from 6,946 to 9,413 edges in Verilator.

Checks with a figure of the channel count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every check of tb/ was read for a figure that follows ``LANE_CHANNELS``, ``GROUPS`` or ``4096 /
LANE_CHANNELS``. Two hold one, and the patch makes both exact for 16:

.. list-table::
   :header-rows: 1

   * - check
     - 8 channels
     - 16 channels
   * - held read latency, INT4 and INT2 (``workload``)
     - 1,074 and 946 edges
     - 802 and 674 edges: 16 scale steps and 256 requantization cycles, 272 fewer
   * - CAPABILITY at reset (every run)
     - channel byte from the package, 8
     - 16, fixed in the bench

The sustained throughput, ``FIGURE cycles_per_page``, is printed and not checked by the bench; the goal
``lane_page_cycles`` of signoff/kvq16_top judges it against 272. The other checks were judged independent of
the channel count:

.. list-table::
   :header-rows: 1

   * - checks
     - why they hold at 16 channels
   * - deadlines: ``drain`` (8,000 to 80,000 edges), ``wait_commits`` (20,000), ``wait_active`` (4,000), 2,000
       edges for the 33 read bursts of a held page, the watchdog's 400,000, and the four-state benches'
       page and run limits
     - bounds on progress, not the design's figures. A page takes fewer cycles at 16 channels and none
       more, so each bound leaves more room; the longest run, ``errors``, takes 102,235 edges
   * - burst and beat counts: 33 read bursts, 34 or 18 write bursts and B responses, the written-burst masks,
       1,024 or 2,048 packed bytes, 256 or 128 stream words and 32 maxima words in the lane's four-state bench
     - they follow the page's format and the 64-bit stream and 32-bit maxima links, not the channels a cycle
   * - lookup latency 4, ready 16 edges after ``rst_n``, the reset grace of 8 edges, the count limit 15,
       STATUS and QUEUE_FREE figures, 32 tracker entries
     - control and the ports, which the derivative does not change
   * - AHB-Lite: a push within 8 cycles, a refused push within 4, 2 wait states after ``hrst_n``, the
       2,000-cycle wait limit, ``ahb_irq`` within 6 ``hclk`` edges; reset lengths of 32 ``clk`` and 8
       ``hclk`` edges
     - the fabric side and the resets
   * - ``fabric_reset``: a commit while ``hrst_n`` is low (its 8 ``hclk`` edges and 160 ``clk`` edges)
     - commits come faster at 16 channels
   * - ``eco_tracker`` (ECO copies): offsets from a commit delay that the run measures itself; ``eco_residual``
       case counts, computed from the pages in memory
     - measured in the run, not held
   * - scan shift: 876 pattern bits past each chain's traced length
     - the lengths come from the netlist
   * - the reference arithmetic (tb/kvq_ref_pkg.sv)
     - per channel, the same at any channel count

Three directed cases depend on timing without a check of their own, so they were probed at 16 channels
with a scratch copy of the bench, not committed, on the RTL of ecbf7d8 (the project's simulator, seed 1). In ``backpressure``
with the second scale beat 120 edges late, each lane's scale steps waited on the old scales for 232 to 238
cycles over its pages (216 to 222 at 8 channels): a step reaches channel 64 eight steps after the first at 16
channels, sixteen at 8, so the late beat still comes after it. In its throttled W phase the scale engine
picked a lane out of turn 6 times in 24 picks, as at 8 channels. In ``core_reset`` the scale sender held a
full word with no stream credits when ``rst_n`` fell, as at 8 channels. The mutants below agree: the one that
takes the upper old scales as present is killed by ``backpressure``.

Runs and figures
~~~~~~~~~~~~~~~~

``make kvq16-bench-test`` runs the workload from the derivative's bench, which must pass, and from copies
with one fault each (tests/cases/kvq16_bench/failures.txt), which must stop with the message given there:
``INT4_LATENCY``, ``INT2_LATENCY`` or ``PAGE_PERIOD`` one edge lower, and the bench on the 8-channel RTL of rtl/.
At 742d8e9 they stop with ``page 810815 (INT4) offered 802 edges after R resumed, more than 801``, ``page
81083a (INT2) offered 674 edges after R resumed, more than 673``, ``back to back: 257 edges, more than 256``
and ``register 000 reads 00200408, expected 00200410``. The three limits are therefore exact in the project's simulator (tools/README.rst). The
three copies with a lower limit were also built in Verilator with the sign-off command's options, in a
scratch folder, and stop there on the same lines. ``make kvq16-latency-report`` runs the workload with the three limits raised and prints
the measured figures beside the patch's, for re-reading them after a change of the RTL.

Figures of the workload at 16 channels, in the project's simulator (``make kvq16-latency-report`` at 742d8e9) and in Verilator
(the bench check of ``signoff run signoff/kvq16_lane.toml --only lock,design,bench,coverage,mutants`` at
742d8e9):

.. list-table::
   :header-rows: 1

   * - figure
     - project's simulator
     - Verilator
   * - ``FIGURE channels_per_cycle``
     - 16
     - 16
   * - ``FIGURE cycles_per_page``
     - 273.00
     - 274.12
   * - steady window: cycles, cycles without a W beat, R beats
     - 2,184, 8, 2,058 (94.2% of the read bus)
     - 2,193, 8, 2,058 (93.8%)
   * - held latency INT4, INT2
     - 802, 674
     - 802, 674
   * - back-to-back period, each lane
     - 257
     - 257

The two simulators give the steady window 2,184 and 2,193 edges; the difference was not traced. Both
throughput figures were above the goal's 272 at 742d8e9: in the window the write bus idled for 8 cycles. The
write path's two fixes (doc/derivative_throughput.rst) removed those cycles: at 6c3da5e the workload gives
271.88 in the project's simulator (``make kvq16-latency-report``; window 2,175 cycles, none without a W beat, 2,061 R beats)
and 272 in Verilator (the whole sign-off runs of runs/derivative-1.rst, attempt B), and the held latencies and
the back-to-back period stay 802, 674 and 257.

The sign-off command at 742d8e9, each level in its own output folder at ``-j 4``:

.. list-table::
   :header-rows: 1

   * - command
     - result
   * - ``signoff run signoff/kvq16_lane.toml --only lock,design,bench,coverage,mutants``
     - all five pass in 306 s. The twelve runs pass with 395,980 edges together and 13.8 s of simulation,
       within the 40 s of the design descriptions. Coverage 471 of 471 lines and 185 of 185 branches.
       Mutants: 29 of 30 caught over all modules (one more proved equivalent, one set aside by rule) and 19
       of 20 in control logic
   * - ``signoff run signoff/kvq16_ctrl.toml --only design,bench``
     - both pass in 65 s; 11.7 s of simulation
   * - ``signoff run signoff/kvq16_top.toml --only design,bench,coverage``
     - all three pass in 113 s. Coverage 1,487 of 1,492 lines and 642 of 646 branches; the four branches left
       are in control's AHB-Lite slave and core registers, which the derivative does not change

The first run of the same lane command, at 59f62b1 before the back-to-back case, caught 28 of 30 and 19 of
20, with the same coverage. Its third survivor, a packed buffer freed at the other buffer's last code (lane
12 above), is observable at 16 channels only and is now killed by ``workload``: the fourth page's first data
burst comes 260 edges after the third's (doc/derivative_latency.rst, "Back-to-back pages"). The mutant that
sticks bit 1 of the count of final maxima groups at 0 (lane 21 above) is killed by ``workload`` as at 8
channels: the held INT4 page is offered at 803 edges instead of 802 (the project's simulator, a scratch copy of the RTL with
that change).

The two survivors are lane 8 and lane 96 of the table above, at the same lines of the derivative's copy.
Lane 8's argument does not depend on the channel count. Lane 96's holds with 256 cycles in place of 512:
another format reaches a buffer's entry only after the following page has ended, at least 256 cycles after
that page started, and the buffer's own drain, which reads the entry, starts within a few cycles of that
start.

The whole sign-off runs of the first pass (runs/derivative-1.rst) then ran every group at the three levels,
gate-level simulation included. Attempt B, on the RTL and bench of 6c3da5e: ``kvq16_lane`` coverage 100% of
lines and branches, mutants 29 of 30 and 19 of 20; ``kvq16_ctrl`` coverage 99.3% and 98.7%, mutants 28 of 30
and 20 of 20; gate-level runs passing on the synthesized and final netlists at all three levels; the goal
``lane_page_cycles`` at the top from the bench's 272.

Not covered here: the ECO copies of the derivative (build/kvq16_eco) ran the whole ECO bench in the project's simulator only
(``make kvq16-eco-bench``, 36 runs), not the sign-off command's groups, since the derivative has no ECO level.

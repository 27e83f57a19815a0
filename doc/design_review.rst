Purine-KVQ design review
========================

The plan was reviewed twice by reading, against the requirements, before design work. Each row below is a
fault that a reviewer showed with a concrete case, the fix now in the specification, and the test or run that
covers it. Rows R1 to R10 come from the first review and R11 to R16 from the second. Test names are runs of the
testbench (``+test=NAME``) unless marked as a layout run or a model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A two-beat landing buffer holds each read credit for a 9 to 12 cycle loop, so a lane takes 2 beats per
       9 to 12 cycles against the 2 per 8 it needs; the blocked head beat stalls every lane and a page takes
       304 to 400 cycles.
     - serious
     - Landing buffer with a credit per beat; see R16 for its depth. The loop length is stated in
       doc/plan.rst.
     - ``workload`` (``cycles_per_page``, assertion that RREADY never falls in steady state)
   * - R2
     - Pin registers at the top plus registers on both sides of the partition edge give six stages from lookup
       request to response against four.
     - serious
     - Control's west boundary flops are the pin registers; the top has buffers only. Capture, compare,
       resolve, output.
     - ``race`` (latency assertion on every response); placed timing of the lookup paths
   * - R3
     - With a toggle handshake, a reset of one domain makes the crossing repeat the last access, for example
       a second push of the same descriptor.
     - serious
     - A reset of either domain resets both sides of the crossing; four-phase handshake for register
       accesses, posted asynchronous FIFO for pushes, ERROR while the core is in reset.
     - ``fabric_reset``, ``core_reset``, ``both_resets``
   * - R4
     - If the reader count were written in resolve, the ECO's one-cycle commit hold would miss a lookup that
       resolves as hit after the commit read the count as 0.
     - serious
     - The count and the retry decision are written at the end of compare.
     - model ``kvq_pipeline`` (all revisions); ``race`` (``commit_race``); the ECO's equivalence proof
   * - R5
     - A DECERR on every write burst still counted towards the page, which was committed although never
       written; with ``rst_n`` alone, stale responses counted for the next page.
     - serious
     - R and B errors mark the entry; the page retires without a commit, is logged, and raises ``ahb_irq``.
       ``rst_n`` also resets the controller's side of both managers.
     - ``errors``
   * - R6
     - The lane quantized against the unrounded ratio while control stored the rounded E4M3 scale, so a
       constant channel decoded 5% low with no feedback to correct it.
     - serious
     - The lane captures the old scales and forms the stored scale and its reciprocal exactly as control
       does.
     - ``mixed`` (reference model check at E4M3 rounding boundaries and at saturation)
   * - R7
     - At the count's maximum the next lookup answered miss, read the page uncounted, and the page could be
       reclaimed under it.
     - moderate
     - That lookup answers retry and is not counted.
     - model ``kvq_messages``; ``race``
   * - R8
     - Descriptor pushes through the handshake cost about 20 ns each, too slow for eight macros on one
       fabric master.
     - moderate
     - Posted asynchronous descriptor FIFO; a push costs two data phases.
     - ``workload`` (``FIGURE push_cycles``)
   * - R9
     - One wide M6-free band left a 256x128 SRAM fed by M5 straps alone, with a drop of 5.6% against 2%.
     - serious
     - The reserved third of M6 is spread over the height in bands of at most 8 um between strap pairs.
     - layout runs (the partitions' IR drop; band widths in the floorplan check)
   * - R10
     - With WREADY only in a pin register, the manager learns a cycle late that a beat went, and either sends
       it twice or loses it.
     - moderate
     - A ready input may drive the load enable of the output registers that it qualifies in the same cycle.
     - ``backpressure`` (AXI protocol checker under random ready); placed timing of the ready paths
   * - R11
     - In the base revision a lookup for a page whose commit is offered but not yet accepted answered hit and
       was counted; the entry was then freed with a reader still counted.
     - serious
     - The base answers retry, uncounted, to a lookup for a page whose commit has issued or is issuing in the
       cycle of its compare. The control ECO changes retry to miss and adds the one-cycle hold.
     - model ``kvq_pipeline`` (the plan's base as a counterexample); ``race`` (``commit_race``)
   * - R12
     - A saturated channel added its error to the residual every token without bound, an 8-bit residual
       wrapped, and the residual carried over into the lane's next page.
     - serious
     - The residual is clamped to half a step before write-back and is zero for token 0 of every page; its
       width (7 bits, in 1/128 of a step) follows from that bound.
     - ``mixed`` (``residual_saturation``)
   * - R13
     - A full descriptor queue with a young head held HREADYOUT low; software could not write NOW or a
       threshold to let the head go, and the bus never recovered.
     - serious
     - A push with no room answers ERROR and is discarded; QUEUE_FREE gives the room left; HREADYOUT never
       waits for a page's age.
     - ``queue``
   * - R14
     - With every flop reset synchronously, ``hrst_n`` alone cleared the crossing's address and data while the
       core was capturing them, so a wrong register could be written.
     - serious
     - The crossing's address and data flops are not reset, and they, the request and the FIFO write pointer
       are held until the core side has seen the reset.
     - ``fabric_reset`` (``hrst_n`` in each cycle of a register write)
   * - R15
     - A core reset emptied the tracker while engines still held hits, so a page could be committed and
       reused under a reader, and a late release could remove another engine's count.
     - serious
     - ``rst_n`` also resets the engines' lookup clients and page-table client, which abandon every hit and
       outstanding lookup (doc/integration.rst).
     - ``core_reset`` (engines reset with the core)
   * - R16
     - Four landing slots cover a 9-cycle credit loop, not 12: with two-beat bursts a lane's third burst
       finds no credit, RREADY falls and a page takes 299 cycles.
     - serious
     - Six landing slots with six credits per lane.
     - ``workload`` (``staging_credits`` assertion, ``cycles_per_page``)
   * - R17
     - Found by the testbench: the fabric side's synchronized reset releases a few ``hclk`` cycles after
       ``hrst_n`` rises, and a transfer started in that tail was answered OKAY with no effect (a write of NOW
       was lost, a read returned a stale value).
     - serious
     - The slave takes a transfer whose address phase falls in that tail, holds it with wait states and
       carries it out once the crossing runs.
     - ``fabric_reset``, ``both_resets`` (an access in the first cycle after each reset)
   * - R18
     - Found by reading: at 8 channels a cycle the requantizer read each INT8 word once and took its high half
       from the SRAM's output a cycle later, while the SRAM was idle. The kit's model of the macro makes its
       output unknown when not enabled, so the design relied on behaviour that the macro does not promise.
     - moderate
     - Each word is read twice, once for each half.
     - ``workload``, ``mixed`` (every committed page against the reference model)
   * - R19
     - Found by the four-state simulation of control's netlist: the R17 hold kept the slave waiting whenever it
       was waiting at the start of a reset with its tail flag set, so a power-up state of WAIT with the flag set
       outlived a reset of any length (HREADYOUT low throughout) and then answered a two-cycle ERROR on an idle
       bus. The RTL hid it, since an unknown condition takes the else branch there.
     - serious
     - The hold lasts at most 4 ``hclk`` cycles of the synchronized reset, counted by a shift register that the
       reset fills with known values; the synchronizer's tail is 2 cycles.
     - four-state simulation of control's and the top's netlists; ``fabric_reset``, ``both_resets``
   * - R20
     - Found by the four-state simulation of the top: WLAST had no reset and held its power-up value until the
       first write beat. AXI4 ignores it while WVALID is low, but the macro's rule is that no control output is
       unknown after reset.
     - minor
     - WLAST is reset low with WVALID.
     - four-state simulation of the top
   * - R21
     - Found after release 1.2 by reading: the synchronized fabric reset asserts into control's fabric half at
       any time with respect to ``hclk``, and the descriptor FIFO's slot and write pointer were separate flops
       each loaded only out of reset. An edge that the reset cut could advance the pointer and keep the slot,
       so the core half drained the descriptor pushed four pushes earlier and committed a page that software
       had not named. Zero-delay simulation cannot show it.
     - serious
     - The slot is written on every push at the place that the Gray write pointer gives, and the pointer has
       no binary copy, so the one pointer bit that a push changes decides it alone (doc/plan.rst, "Clocks,
       resets and modes").
     - ``make fabric-tear-bench`` (the write pointer made to see the reset an edge after its slot), failing on
       the RTL before the fix

16-channel derivative
---------------------

Before the derivative's first full pass, one reader looked for faults against its budgets (throughput,
timing, cells, outline, power, the locked bench) in the plan, the RTL, the bench and the scripts of
release 1.2. Rows D1 to D4 are its findings; doc/plan.rst, "16-channel derivative", gives each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - All-INT4 workload, four lanes, two-beat bursts: 4 x (64 + 4) = 272 W beats per 272 cycles (100%),
       4 x 66 = 264 R beats (97%). One idle W cycle in the steady window, or a commit held by a lookup at the
       window's end, puts ``cycles_per_page`` over 272.
     - serious
     - The derivative's bench prints the steady window's idle W cycles and R beats; each bubble is fixed at
       its cause (the lane's drain loses no word between pages at 16 channels). A figure over 272 with no
       idle W cycle is listed with that count and cause; the limit stands.
     - ``workload`` at 16 channels (272.00, no idle W cycle in the window); doc/derivative_throughput.rst
   * - D2
     - 16 credits per lane against a credit return of about 16 cycles with no queuing, while each lane sends
       256 words in 272 cycles on a full bus where the four lanes' bursts and the scale bursts queue; a
       register added on the stream or credit wire lengthens the loop.
     - serious
     - The loop's budget in the plan (16 cycles with no queuing, 32 on a full bus); 32 credits and 32-word
       gather buffers a lane at 16 channels, selected by ``LANE_CHANNELS`` (16 at 8, netlists unchanged);
       the top's added cells counted.
     - ``workload`` at 16 channels; the 8-channel netlists compared byte for byte; ``make
       layouts-1.2-check``
   * - D3
     - The lane ECO script adds about eight cells per channel (80 at 8 channels); at 16 the same structure
       needs about 160 against the limit of 150 added cells.
     - serious
     - The plan counts it by the script's structure (173 on the routed derivative lane, about 175 with a
       reader the script does not handle) and gives a structure of about 141: the format select shared by
       four channels and island cells taken as spares. The closure shows it on the routed derivative lane.
     - doc/derivative_eco.rst (scratch runs of the script on the routed derivative lane); open until the
       closure's ECO run
   * - D4
     - The held read latencies (1,074 cycles INT4, 946 INT2) are exact at 8 channels; at 16 channels the
       pages are offered 272 cycles sooner and the check passes with that much to spare.
     - serious
     - derivative/tb16.patch holds the derivative's exact latencies, 802 and 674, derived in
       doc/derivative_latency.rst, and a back-to-back page period of 257 edges; CAPABILITY is checked
       against 16. No other check of the bench holds a figure of the channel count.
     - ``make kvq16-bench-test`` (each limit one edge lower stops the run; the 8-channel RTL stops it)

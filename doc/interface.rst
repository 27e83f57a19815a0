Purine-KVQ interface
====================

Purine-KVQ requantizes aged KV-cache pages from INT8 to INT4 or INT2. This note gives what is seen at the
macro's ports and registers, and the ports between its partitions, fully enough to verify from. Sizes are
those of ``kvq_pkg`` (``rtl/kvq_pkg.sv``). All core ports are sampled on the rising edge of ``clk``, the
AHB-Lite ports on the rising edge of ``hclk``.

Page formats
------------

A page frame is 8 KiB. Page ``P`` starts at byte address ``P << 13``; its data is at offset 0 and its 128
scales at offset 4096, one byte a channel in channel order.

.. list-table::
   :header-rows: 1

   * - format
     - data bytes
     - element ``(t, c)`` (token ``t`` 0-31, channel ``c`` 0-127)
   * - INT8 (source)
     - 4096
     - byte ``128 t + c``
   * - INT4
     - 2048
     - bits ``[4 i + 3 : 4 i]`` of the page, ``i = 128 t + c``, two's complement
   * - INT2
     - 1024
     - bits ``[2 i + 1 : 2 i]`` of the page, ``i = 128 t + c``, two's complement

Bytes are little-endian on both AXI4 buses: byte ``k`` of a beat is data bits ``[8 k + 7 : 8 k]``.

Scales are E4M3 (exponent bias 7, three mantissa bits, subnormals at exponent 0). Bit 7 of an old scale is
ignored, and the code with exponent 15 and mantissa 7 is read as 448. New scales are written with bit 7 clear.

Requantization arithmetic
-------------------------

The arithmetic is exact on integers, so the reference model and the RTL agree bit for bit. For each page and
channel:

1. ``amax`` is the largest ``|x|`` over the page's 32 tokens (0 to 128).
2. ``qmax`` is 7 for INT4 and 1 for INT2.
3. ``new`` is ``old * amax / qmax`` rounded to the nearest E4M3 value (ties to even mantissa), computed
   without intermediate rounding, and saturated at 448. Values below half the smallest subnormal (2^-9)
   become 0.
4. ``R`` is ``round(2^16 * old / new)``, rounding halves up, saturated at ``2^19 - 1``. ``R`` is 0 where
   ``new`` is 0.
5. Each token ``t`` in order, for each channel:

   - ``u = floor((x * R + 2^8) / 2^9)``, the value in units of 1/128 of the step
   - ``r_in`` is 0 for token 0, else the residual carried from token ``t - 1`` of the same channel
   - ``v = u + r_in``
   - ``code = clamp(floor((v + 64) / 128), -qmax, +qmax)``
   - the carried residual is ``clamp(v - 128 * code, -64, 63)``, a 7-bit signed value

The residual is kept in units of 1/128 of the channel's step, where the step is the stored ``new`` scale
expressed in INT8 units (``new / old``). The clamp bounds it to half a step, so a saturated channel cannot
accumulate, and the residual of token 0 is zero on every page, so results do not depend on the lane or on
the previous page. The lane's step is formed from the scale that is written, not from the unrounded ratio.

In the lane ECO revision, on INT2 pages ``r_in`` is the carried residual shifted right by one bit,
arithmetically, before it is added. INT4 pages are unchanged.

Top-level ports (``kvq_top``)
-----------------------------

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 888 ps
   * - ``hclk``
     - in
     - 1
     - fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``hrst_n``
     - in
     - 1
     - fabric reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 11
     - chain inputs: lane ``k`` chains ``2k`` and ``2k+1``, control 8 (``clk``) and 9 (``hclk``), top 10
   * - ``scan_out``
     - out
     - 11
     - chain outputs, in the same order

AXI4 read manager (``axr_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every burst is two beats of 64 bytes (``ARLEN`` 1, ``ARSIZE`` 6, ``ARBURST`` INCR) at a 128-byte aligned
address. The manager has a single ID, so it has no ID ports, and R data returns in request order.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``axr_arvalid``, ``axr_arready``
     - out, in
     - 1
   * - ``axr_araddr``
     - out
     - 40
   * - ``axr_arlen``, ``axr_arsize``, ``axr_arburst``
     - out
     - 8, 3, 2
   * - ``axr_rvalid``, ``axr_rready``
     - in, out
     - 1
   * - ``axr_rdata``
     - in
     - 512
   * - ``axr_rresp``, ``axr_rlast``
     - in
     - 2, 1

For each page the manager reads the 32 token rows in order (one burst each), then the two scale beats (one
burst). Bursts of different pages are interleaved in lane rotation. ``axr_rready`` falls only when the head
beat's lane has no free landing slot. A beat with ``RRESP`` SLVERR or DECERR marks its page as failed.

AXI4 write manager (``axw_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every burst is two beats of 32 bytes (``AWLEN`` 1, ``AWSIZE`` 5, ``AWBURST`` INCR) at a 64-byte aligned
address; all write strobes are set, so there is no ``WSTRB`` port. An INT4 page is 32 data bursts, an INT2
page 16, and the scales two more bursts at offset 4096 of the destination frame.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``axw_awvalid``, ``axw_awready``
     - out, in
     - 1
   * - ``axw_awaddr``
     - out
     - 40
   * - ``axw_awlen``, ``axw_awsize``, ``axw_awburst``
     - out
     - 8, 3, 2
   * - ``axw_wvalid``, ``axw_wready``
     - out, in
     - 1
   * - ``axw_wdata``
     - out
     - 256
   * - ``axw_wlast``
     - out
     - 1
   * - ``axw_bvalid``, ``axw_bready``
     - in, out
     - 1
   * - ``axw_bresp``
     - in
     - 2

W data may lead its AW. A page is complete when the B responses of all its bursts have arrived; a B with
SLVERR or DECERR marks the page as failed. ``rst_n`` must also reset the HBM controller's side of both
managers (doc/integration.rst).

Lookup ports (``lk0_`` to ``lk3_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``lkN_req_valid``, ``lkN_req_ready``
     - in, out
     - 1
     - request handshake; ready is low from the third ``clk`` edge after ``rst_n`` falls until the fifth after it
       rises, high otherwise
   * - ``lkN_req_op``
     - in
     - 1
     - 0 lookup, 1 release
   * - ``lkN_req_page``
     - in
     - 24
     - source page number
   * - ``lkN_rsp_valid``
     - out
     - 1
     - response, one cycle, no back-pressure
   * - ``lkN_rsp_status``
     - out
     - 2
     - 0 miss, 1 hit, 2 retry

Every accepted request gets exactly one response, in order, and the response is sampled at the fourth rising
edge after the edge that accepted the request (capture, compare, resolve, output register). A port can take a
request every cycle.

.. list-table::
   :header-rows: 1

   * - request
     - page state
     - answer
     - effect
   * - lookup
     - not in flight
     - miss
     - none; the engine reads the page table
   * - lookup
     - in flight, count below 15, no commit issued or issuing
     - hit
     - count + 1; the engine may read the old page until it releases
   * - lookup
     - in flight, count 15
     - retry
     - none
   * - lookup
     - commit issued, or issuing in the cycle of the compare
     - retry (base), miss (control ECO)
     - none
   * - release
     - in flight, count above 0
     - hit
     - count - 1
   * - release
     - not in flight, or count 0
     - miss
     - none

A tracker entry allocated in a cycle answers lookups accepted at the edge that ends that cycle. The entry is freed at
the edge after the one that accepts the commit, so a lookup whose compare falls in the cycle after the
acceptance still sees the commit as issued. A failed
page is retired only once its count is 0 and no lookup for it is in compare. A commit is offered only while
``pt_valid`` is low, so commits leave at most every other cycle.

Requests in one cycle for one page: the releases are applied first, then the lookups in port order 0 to 3,
each counted while the count is below 15. With several releases on count ``c``, the first ``c`` in port order
hit. A page with a counted reader never commits; a commit waits until its count is 0. In the control ECO
revision a commit is also held for one cycle while a lookup for its page is in compare.

Page-table port (``pt_``)
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``pt_valid``, ``pt_ready``
     - out, in
     - 1
     - commit handshake; valid stays high with a stable payload until ready
   * - ``pt_src_page``, ``pt_dst_page``
     - out
     - 24
     - old and new page
   * - ``pt_fmt``
     - out
     - 1
     - 0 INT4, 1 INT2

A page commits once all its B responses are in, its count is 0 and it has no error. The commit has issued
from the cycle in which ``pt_valid`` rises; its tracker entry is freed at the edge after the one that accepts it. The order of
commits among pages that are ready together is not part of the interface.

AHB-Lite register slave (``ahb_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``ahb_hsel``, ``ahb_hready``, ``ahb_hwrite``
     - in
     - 1
   * - ``ahb_haddr``
     - in
     - 12
   * - ``ahb_htrans``, ``ahb_hsize``
     - in
     - 2, 3
   * - ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
   * - ``ahb_hrdata``
     - out
     - 32
   * - ``ahb_irq``
     - out
     - 1

Only word accesses are supported. A transfer with ``HSIZE`` other than word, to an unmapped address, a write
to a read-only register, or any transfer while the core domain is in reset gets the two-cycle ERROR response
and has no effect. ``ahb_irq`` is a level in ``hclk``.

Registers
---------

Every register is 32 bits; unused bits read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - CAPABILITY
     - RO
     - ``0x0020_0408``
     - [7:0] channels per lane cycle (``LANE_CHANNELS``), [15:8] lanes, [23:16] tracker entries
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [0] scheduler enable
   * - 0x008
     - NOW
     - RW
     - 0
     - [15:0] current time stamp, written by software
   * - 0x00C
     - INT4_AGE
     - RW
     - 0xFFFF
     - [15:0] age from which a page becomes INT4
   * - 0x010
     - INT2_AGE
     - RW
     - 0xFFFF
     - [15:0] age from which a page becomes INT2
   * - 0x014
     - DESC_LO
     - WO, reads 0
     - 0
     - [23:0] source page, [31:24] destination page bits 7:0; held on the fabric side: ``hrst_n`` clears it,
       ``rst_n`` alone keeps it
   * - 0x018
     - DESC_HI
     - WO, reads 0
     - 0
     - [15:0] destination page bits 23:8, [31:16] birth stamp; a write pushes the descriptor
   * - 0x01C
     - QUEUE_FREE
     - RO
     - 256
     - [8:0] descriptors that can still be pushed
   * - 0x020
     - STATUS
     - RO
     - ``0x0001_0000``
     - [5:0] tracker entries in use, [16] idle (queue empty and no entry in use)
   * - 0x024
     - COMMITS
     - RO
     - 0
     - pages committed since reset, modulo 2^32
   * - 0x028
     - ERR_STATUS
     - RW1C
     - 0
     - [0] a failed page is logged, [1] a later failure was not logged
   * - 0x02C
     - ERR_LO
     - RO
     - 0
     - DESC_LO of the logged page
   * - 0x030
     - ERR_HI
     - RO
     - 0
     - DESC_HI of the logged page
   * - 0x034
     - IRQ_ENABLE
     - RW
     - 0
     - [0] ``ahb_irq`` follows ERR_STATUS[0]; [1] in the third revision, ``ahb_irq`` follows ERR_STATUS[1]

The scheduler takes the head of the descriptor queue when CONTROL[0] is set, a tracker entry is free and no
entry holds the same source page. With ``age = (NOW - birth) mod 2^16``, the page becomes INT2 if ``age``
is at least INT2_AGE, else INT4 if it is at least INT4_AGE; otherwise the head waits. Pages are taken in queue
order.

A push (a write of DESC_HI) when QUEUE_FREE is 0 gets the ERROR response and the descriptor is discarded;
HREADYOUT is never held low for a page's age. DESC_LO and DESC_HI accesses and QUEUE_FREE reads take one data
phase each; every other register access crosses to the core domain with wait states. QUEUE_FREE counts a push
at once and a descriptor taken by the scheduler within 4 ``hclk`` cycles. A push gets ERROR when QUEUE_FREE,
at the push's address phase, is 0.

A failed page (R or B error) is retired without a commit once its count is 0. A page with an R error still
writes every burst of its destination frame, with undefined data, and retires after its last B response. A
failed page is logged when it retires. The first one is logged in ERR_LO and ERR_HI with ERR_STATUS[0]; later
ones set ERR_STATUS[1] until software clears bit 0. Clearing ERR_STATUS[0] leaves ERR_LO and ERR_HI until the
next failure is logged.

Third revision: IRQ_ENABLE[1]
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third revision is the ECO revision with one change in control's core register block, made in metal
alone on the ECO revision's layout (eco/ctrl_metal.patch). Everything else, the lanes included, is the ECO
revision's.

- IRQ_ENABLE gains bit 1, read and write, reset to 0 by ``rst_n`` as bit 0 is. IRQ_ENABLE reads back both
  bits; bits 31:2 read 0.
- ``ahb_irq`` is high while (ERR_STATUS[0] and IRQ_ENABLE[0]) or (ERR_STATUS[1] and IRQ_ENABLE[1]). So
  software that clears the logged failure but leaves ERR_STATUS[1] set still gets an interrupt for the
  failure that was not logged, if it set IRQ_ENABLE[1].
- Latency and crossing are those of bit 0: the core domain registers the interrupt one ``clk`` edge after
  ERR_STATUS and IRQ_ENABLE change, and ``ahb_irq`` follows through a two-flop synchronizer and one output
  register in ``hclk``, three ``hclk`` edges after that.
- A write of IRQ_ENABLE and a failure in one ``clk`` cycle both take effect at that edge, and the interrupt
  is formed from the new values at the next edge: a failure that sets ERR_STATUS[1] in the cycle in which
  the write sets IRQ_ENABLE[1] raises ``ahb_irq``. An IRQ_ENABLE write and an ERR_STATUS clear never fall in
  one cycle, since register accesses cross to the core domain one at a time. A clear of ERR_STATUS[1] in the
  cycle of a failure that sets it leaves it set (the error log's rule above), so ``ahb_irq`` stays high if
  IRQ_ENABLE[1] is set.
- ``rst_n`` alone clears both bits of IRQ_ENABLE and ERR_STATUS, and the core domain's interrupt register at
  its first edge in reset; ``ahb_irq`` falls three ``hclk`` edges later and stays low until software enables
  an interrupt again. An IRQ_ENABLE write after the reset is taken as any register write is: with the ERROR
  response while the core domain is still in reset, else with effect.
- ``hrst_n`` alone leaves IRQ_ENABLE and ERR_STATUS as they are (core registers keep their state). Its
  synchronizer and output register are reset, so ``ahb_irq`` falls at the first ``hclk`` edge after
  ``hrst_n`` falls and stays low while it is low. It follows the core domain's interrupt again three ``hclk``
  edges after control's fabric reset rises, which is five edges after the macro's ``hrst_n`` pin rises,
  since the top's fabric reset synchronizer adds two.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect
   * - ``rst_n`` alone
     - 32 ``clk`` and 8 ``hclk`` cycles
     - core registers, descriptor queue and tracker are cleared; lookups in flight get no response;
       ``lkN_req_ready``, ``axr_rready``, ``axw_bready`` and the valid outputs are low from the third ``clk``
       edge after ``rst_n`` falls; AHB-Lite
       accesses get ERROR; both sides of the register crossing are reset
   * - ``hrst_n`` alone
     - 8 ``hclk`` and 32 ``clk`` cycles
     - the AHB-Lite slave and both sides of the register crossing are reset; core registers, the queue and the
       tracker keep their state; a descriptor whose DESC_HI write has completed is pushed exactly once
   * - both
     - the longer of the two
     - everything is cleared

The windows below are counted from the pin to the ``hclk`` edge that takes the transfer's address phase. The
fabric side sees a core reset through a synchronizer, so AHB-Lite transfers may still answer OKAY for up to
3 ``hclk`` cycles after ``rst_n`` falls, and ERROR for up to 4 ``hclk`` cycles after it rises. The first
transfer after that ERROR window waits at most 11 ``hclk`` cycles in all: the rest of the reset handshake (the
core half's release through the fabric half's two-flop synchronizer, and 4 cycles for the crossing to
settle) and then its own crossing. After ``hrst_n`` alone, a transfer taken at the first ``hclk`` edge after
the pin rises waits at most 11 cycles for DESC_LO, DESC_HI and QUEUE_FREE and at most 16 for a register that
crosses: 2 cycles of the synchronized reset, 1 to clear the crossing, 3 for the core half's release to reach
the fabric half (the core half's two-flop synchronizer and state register take up to three ``clk`` edges, and
the fabric half's two-flop synchronizer two ``hclk`` edges more), 4 to settle, and then 1 for a local access
or up to 6 for one that crosses (the request, the core half's synchronizer and acknowledge, and the
acknowledge's return through two flops). A transfer taken later waits less: at most 10 and 15 at the second
edge. A transfer that the master starts in the first cycles after ``hrst_n`` rises, while the slave's
synchronized reset is still low, is held with wait states and then carried out, never dropped. The slave holds
such a transfer for at most 4 ``hclk`` cycles of its synchronized reset (the synchronizer releases 2 cycles after
the pin), so whatever state the slave powers up in, HREADYOUT is high and HRESP is OKAY by the end of a reset of
the minimum length. A register write or a descriptor push cut by ``hrst_n`` takes effect once with its own
data or not at all.

``rst_n`` must also reset the lookup clients and the page-table client of the attention engines, which abandon
every hit and every outstanding lookup before the reset ends (doc/integration.rst).

Partition ports
---------------

Every partition port is registered on both sides. The top distributes the synchronized core reset through
the same number of registers to its own logic and to every partition, so all levels leave reset in the same
cycle. Handshakes across partition edges use credits, never a combinational ready.

Lane (``kvq_lane``)
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; synchronous reset, active low
   * - ``rb_valid``
     - in
     - 1
     - a read-bus beat for this lane
   * - ``rb_scale``
     - in
     - 1
     - the beat holds 64 old scales, not page data
   * - ``rb_data``
     - in
     - 512
     - the shared read bus
   * - ``rb_credit``
     - out
     - 1
     - one landing slot freed; the top starts with 6 credits for each lane
   * - ``lj_valid``, ``lj_fmt``
     - in
     - 1, 1
     - the format of the lane's next page, sent before its first beat
   * - ``ib_credit``
     - out
     - 1
     - one INT8 buffer freed; the top starts with 2 for each lane and reads a page into a lane only with one
   * - ``ws_valid``, ``ws_data``
     - out
     - 1, 64
     - packed page words in address order, 256 for INT4 and 128 for INT2
   * - ``ws_credit``
     - in
     - 1
     - one word of gather space freed; the lane starts with 16 (32 at 16 channels)
   * - ``mx_req``
     - in
     - 1
     - report the maxima of the oldest unreported page
   * - ``mx_valid``, ``mx_data``
     - out
     - 1, 32
     - after a request, once staging is complete, 32 consecutive words of four maxima (channels ``4i`` to
       ``4i + 3``, lowest byte first)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan

A page arrives as 64 data beats then two scale beats, and the lane lands every beat it is sent.

Control (``kvq_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~

The west-edge ports (``lk``, ``pt_``, ``ahb_``) of the macro are control's ports of the same names.
``hrst_n`` is the synchronized fabric reset. The other ports:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``, ``hclk``, ``hrst_n``
     - in
     - 1
     - clocks; synchronous resets, active low
   * - ``rb_valid``, ``rb_lane``, ``rb_scale``, ``rb_error``, ``rb_data``
     - in
     - 1, 2, 1, 1, 512
     - every read-bus beat, with its lane and R error
   * - ``job_valid``, ``job_lane``, ``job_fmt``, ``job_src``, ``job_dst``
     - out
     - 1, 2, 1, 24, 24
     - a scheduled page; lanes in rotation, at most 4 pages a lane between job and its page-complete report
   * - ``bd_valid``, ``bd_lane``, ``bd_error``
     - in
     - 1, 2, 1
     - the lane's oldest page has all its B responses; with the error flag if any failed
   * - ``mx_req``
     - out
     - 4
     - maxima request to each lane, a one-cycle pulse; one lane at a time
   * - ``mx_valid``, ``mx_data``
     - in
     - 1, 32
     - the reporting lane's maxima
   * - ``sc_valid``, ``sc_lane``, ``sc_data``
     - out
     - 1, 2, 64
     - new scales, 16 words a page in channel order, lowest byte first
   * - ``sc_credit``
     - in
     - 1
     - one word of scale gather space freed; control starts with 16
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - scan; chain 0 on ``clk``, chain 1 on ``hclk``

Purine-KVQ integration notes
============================

Purine-KVQ is delivered as a hard macro with its GDS, LEF, per-corner Liberty, netlist, SPEF and SDC, in a
base and an ECO revision. This note lists what the integrator must provide around it. Ports, registers and
their outcomes are in doc/interface.rst.

Clocks and resets
-----------------

- ``clk`` is 1.125 GHz and ``hclk`` 500 MHz; the two are asynchronous to each other. In scan shift both run at
  100 MHz with ``scan_en`` high.
- ``rst_n`` and ``hrst_n`` may be asserted asynchronously; the macro synchronizes their release. Each must be
  held low for at least 32 ``clk`` cycles and 8 ``hclk`` cycles, whether alone or together.
- The HBM controller's side of both AXI4 interfaces shares ``rst_n``. The managers keep no record of
  transactions across a core reset, so stale R beats or B responses after it would be taken for new ones.
- The AXI4 controller must return R data in request order; the read manager uses a single ID.

Attention engines
-----------------

- ``rst_n`` also resets the engines' lookup clients and the page-table client. The tracker is empty after a core
  reset, so an engine must abandon every hit and every outstanding lookup before the reset ends. A hit kept
  across the reset would not be counted, and its page could be committed and reused while it is read.
- An engine that gets ``retry`` may repeat the same lookup at any later cycle. Retry is answered when the
  page's reader count is at its maximum (15) or, in the base revision, when the page's commit has issued.
  In the control ECO revision the second case answers ``miss``.
- Every lookup that answered ``hit`` must be followed by exactly one release of the same page from the same
  engine, after the engine has finished reading the old page.
- Responses come exactly four cycles after the request is accepted and cannot be stalled.

Software
--------

- A descriptor is pushed by writing DESC_LO and then DESC_HI. A push when QUEUE_FREE is 0 answers ERROR and is
  discarded, so software reads QUEUE_FREE or handles the error.
- Software must not queue a source page again while it is still queued or in flight. The scheduler holds such a
  descriptor at the head of the queue until the earlier one retires.
- NOW is written by software; the age of a page is ``NOW - birth`` modulo 2^16.
- A failed page (an R or B error) is not committed; its descriptor is logged in ERR_LO and ERR_HI and raises
  ``ahb_irq`` when IRQ_ENABLE[0] is set.

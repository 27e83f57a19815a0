Interface: wait states after ``hrst_n`` alone, and DESC_LO/DESC_HI reads
========================================================================

Two sentences of doc/interface.rst were false of the RTL at 441ee7f: the wait bounds of the first transfer
after ``hrst_n`` alone ("Resets") were one cycle short, and "DESC_LO and DESC_HI writes and QUEUE_FREE reads
take one data phase" left out that reads of DESC_LO and DESC_HI are answered by the fabric half too
("Registers"). The RTL is unchanged; the document now says 11 and 16 cycles at the first edge (10 and 15 at
the second) and "DESC_LO and DESC_HI accesses".

Reading of the handshake
------------------------

``rtl/ctrl/kvq_ahb_slave.sv`` and ``rtl/ctrl/kvq_core_regs.sv``, with E1 the first ``hclk`` edge after the
macro's ``hrst_n`` pin rises:

- E1, E2: the top's fabric reset synchronizer; control's ``hrst_n`` is high after E2.
- E3: HOLD goes to RELEASE (the core half has long reported ``core_hold``); ``fabric_clear`` is registered.
- The core half's two-flop synchronizer and its state register drop ``core_hold`` at the third ``clk`` edge
  after E3, up to 2.66 ns (3 x 888 ps) later, so before E5; the fabric half's two-flop synchronizer
  sees the drop at the second ``hclk`` edge after it, E6 at the latest. This is 3 ``hclk`` cycles, not 2.
- E7: SETTLE; the settle count reaches 3 at E10 and the crossing runs from E11.
- Then 1 data-phase cycle for a local access (DESC_LO, DESC_HI, QUEUE_FREE) or up to 6 for one that crosses.

2 + 1 + 3 + 4 + 1 = 11 and 2 + 1 + 3 + 4 + 6 = 16 wait states. A read of DESC_LO or DESC_HI is local
(``address_local`` in ``kvq_ahb_slave``, read or write) and returns 0 in its first data phase.

Measurement
-----------

A scratch copy of the macro's bench (tb/ at 441ee7f) with one more run, ``measure``, given below as a patch,
simulated on the RTL of 441ee7f in the project's simulator (the bench's simulate step of tools/tools.mk on the
file list of ``scripts/bench_runs.py --design designs/kvq_top.json``; ``+test=measure +period_ns=0.888``,
``hclk`` 2.0 ns, seed 1): ``BENCH PASS``, 200 transfers after a fabric reset of the minimum length with the core
running and idle. Each holds ``hrst_n`` low for 8 ``hclk`` and 32 ``clk`` edges, raises the pin 0.050 to
1.883 ns after an ``hclk`` edge (40 steps of 47 ps, which also walk the ``clk`` phase), and starts one read so
that E1 (or E2) takes its address phase. Wait states counted by the bench's AHB-Lite master:

.. list-table::
   :header-rows: 1

   * - read
     - address phase at
     - wait states (transfers)
   * - NOW (crosses)
     - E1
     - 15 (14), 16 (26)
   * - QUEUE_FREE
     - E1
     - 10 (27), 11 (13)
   * - DESC_LO
     - E1
     - 10 (14), 11 (26)
   * - NOW (crosses)
     - E2
     - 15 (40)
   * - QUEUE_FREE
     - E2
     - 9 (14), 10 (26)

Outside the reset windows the same run read DESC_LO, DESC_HI and QUEUE_FREE with 0 wait states (OKAY; 0, 0
and 0x100) and NOW with 5. DESC_HI and writes after the reset were not measured in this run; for them the
figures rest on the reading above. The patch is not a test of the project and does not run in CI.

.. code-block:: diff

   --- a/tb/kvq_tb.sv
   +++ b/tb/kvq_tb.sv
   @@ -1613,6 +1613,47 @@
        release_fabric_reset();
      endtask
    
   +  // SCRATCH: WAIT STATES AFTER hrst_n ALONE
   +  task automatic measure_one(input real delay, input logic [11:0] address, input bit first_edge);
   +    ahb_response_e response;
   +    logic [31:0]   data;
   +    assert_fabric_reset();
   +    hold_reset();
   +    @(posedge hclk);
   +    #(delay);
   +    hrst_n       = 1'b1;
   +    fabric_reset = 1'b0;
   +    u_ahb.batch.delete();
   +    begin
   +      transfer_t transfer;
   +      transfer.write = 1'b0; transfer.address = address; transfer.data = 0; transfer.size = 3'd2;
   +      u_ahb.batch.push_back(transfer);
   +    end
   +    u_ahb.submit(first_edge);
   +    $display("waits: delay %0.3f address %03h edge %0d waits %0d response %s at %0.3f ns", delay, address,
   +             first_edge ? 1 : 2, u_ahb.batch[0].waits, u_ahb.batch[0].response.name(), $realtime);
   +    repeat (30) @(posedge hclk);
   +  endtask
   +
   +  localparam logic [11:0] QUIET_READS [4] = '{12'h014, 12'h018, 12'h01C, 12'h008};
   +  task automatic run_measure();
   +    write_register(CONTROL, 32'h0);
   +    foreach (QUIET_READS[i]) begin
   +      ahb_response_e response;
   +      logic [31:0]   data;
   +      u_ahb.access(1'b0, QUIET_READS[i], 32'h0, 3'd2, 1'b0, response, data);
   +      $display("quiet: address %03h waits %0d response %s data %08h", QUIET_READS[i], u_ahb.batch[0].waits,
   +               response.name(), data);
   +    end
   +    for (int k = 0; k < 40; k++) begin
   +      measure_one(0.05 + 0.047 * k, NOW, 1'b1);
   +      measure_one(0.05 + 0.047 * k, QUEUE_FREE, 1'b1);
   +      measure_one(0.05 + 0.047 * k, DESC_LO, 1'b1);
   +      measure_one(0.05 + 0.047 * k, NOW, 1'b0);
   +      measure_one(0.05 + 0.047 * k, QUEUE_FREE, 1'b0);
   +    end
   +  endtask
   +
      // RUN: BOTH RESETS
      task automatic run_both_resets();
        ahb_response_e response;
   @@ -1743,6 +1784,7 @@
          "queue":        run_queue();
          "core_reset":   run_core_reset();
          "fabric_reset": run_fabric_reset();
   +      "measure": run_measure();
          "both_resets":  run_both_resets();
          "random_start": run_random_start();
          default:        fail($sformatf("unknown run %s", test));

// AHB-Lite master of the fabric.
module kvq_tb_ahb (
  input  logic        hclk,
  input  logic        hrst_n,
  output logic        hsel,
  output logic        hwrite,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  import kvq_tb_pkg::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam int unsigned WAIT_LIMIT = 2000;

  transfer_t batch [$];

  initial begin
    hsel   = 1'b0;
    hwrite = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hsize  = 3'd2;
    hwdata = '0;
  end

  always @(negedge hrst_n) begin
    hsel   = 1'b0;
    htrans = IDLE;
  end

  // Outputs change 100 ps after the hclk edge, from blocking assignments, because the simulator turns a
  // non-blocking assignment in a process started by initial into a blocking one at the edge.
  task automatic drive_address(input transfer_t transfer);
    hsel   = 1'b1;
    htrans = NONSEQ;
    hwrite = transfer.write;
    haddr  = transfer.address;
    hsize  = transfer.size;
  endtask

  task automatic drive_idle();
    hsel   = 1'b0;
    htrans = IDLE;
  endtask

  // BATCH
  // The transfers of batch go out back to back, each address phase beside the data phase ahead of it. With
  // immediate set the first address phase is driven at once, else just after the next hclk edge.
  task automatic run(input bit immediate);
    int          address_slot;
    int          data_slot;
    bit          error_seen;
    logic        ready;
    logic        response;
    logic [31:0] read_data;

    foreach (batch[index]) begin
      batch[index].response  = AHB_ABORTED;
      batch[index].waits     = 0;
      batch[index].read_data = '0;
    end
    if (batch.size() == 0) return;
    if (!immediate) begin
      @(posedge hclk);
      #0.1;
    end
    if (!hrst_n) return;
    drive_address(batch[0]);
    address_slot = 0;
    data_slot    = -1;
    error_seen   = 1'b0;

    forever begin
      @(posedge hclk);
      ready     = hreadyout;
      response  = hresp;
      read_data = hrdata;
      #0.1;
      if (!hrst_n) begin
        drive_idle();
        return;
      end

      if (data_slot >= 0) begin
        if (!ready) begin
          if (response) begin
            if (error_seen) fail("HRESP ERROR held longer than two cycles");
            error_seen = 1'b1;
            if (address_slot >= 0) begin
              for (int index = address_slot; index < batch.size(); index++) batch[index].response = AHB_CANCELLED;
              address_slot = -1;
              drive_idle();
            end
          end else begin
            if (error_seen) fail("HREADYOUT low without HRESP in the second cycle of an ERROR response");
            batch[data_slot].waits++;
            if (batch[data_slot].waits > WAIT_LIMIT)
              fail($sformatf("AHB transfer at %03h held by HREADYOUT for %0d cycles", batch[data_slot].address,
                             WAIT_LIMIT));
          end
          continue;
        end
        if (response && !error_seen) fail("one-cycle ERROR response (HRESP with HREADYOUT)");
        if (!response && error_seen) fail("second cycle of an ERROR response without HRESP");
        // The core reset reaches the slave through a synchronizer, so OKAY is allowed for a few hclk cycles.
        if (!error_seen && core_reset && $realtime > core_reset_time + 10.0)
          fail($sformatf("AHB transfer at %03h answered OKAY while the core domain is in reset",
                         batch[data_slot].address));
        batch[data_slot].response  = error_seen ? AHB_ERROR : AHB_OKAY;
        batch[data_slot].read_data = read_data;
        error_seen = 1'b0;
        data_slot  = -1;
      end else if (!ready || response) begin
        fail("HREADYOUT low or HRESP high after an idle cycle");
      end

      if (address_slot < 0) begin
        drive_idle();
        return;
      end
      data_slot = address_slot;
      hwdata = batch[data_slot].data;
      address_slot = (address_slot + 1 < batch.size()) ? address_slot + 1 : -1;
      if (address_slot >= 0) drive_address(batch[address_slot]);
      else drive_idle();
    end
  endtask

  // REQUESTS
  // One process runs every batch, so that the batch logic exists once however many places ask for accesses.
  int unsigned requested;
  int unsigned completed;
  bit          request_immediate;

  initial begin
    requested = 0;
    completed = 0;
    request_immediate = 1'b0;
    forever begin
      wait (requested != completed);
      run(request_immediate);
      completed++;
    end
  end

  task automatic submit(input bit immediate);
    request_immediate = immediate;
    requested++;
    wait (completed == requested);
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        input logic [2:0] size, input bit immediate, output ahb_response_e response,
                        output logic [31:0] read_data);
    transfer_t transfer;
    transfer.write   = write;
    transfer.address = address;
    transfer.data    = data;
    transfer.size    = size;
    batch.delete();
    batch.push_back(transfer);
    submit(immediate);
    response  = batch[0].response;
    read_data = batch[0].read_data;
  endtask

  task automatic push(input logic [31:0] low, input logic [31:0] high, input bit immediate,
                      output ahb_response_e low_response, output ahb_response_e high_response,
                      output int unsigned cycles);
    transfer_t transfer;
    batch.delete();
    transfer.write   = 1'b1;
    transfer.size    = 3'd2;
    transfer.address = 12'h014;
    transfer.data    = low;
    batch.push_back(transfer);
    transfer.address = 12'h018;
    transfer.data    = high;
    batch.push_back(transfer);
    submit(immediate);
    low_response  = batch[0].response;
    high_response = batch[1].response;
    cycles        = 2 + batch[0].waits + batch[1].waits;
  endtask

  // DESC_LO and DESC_HI pairs in one batch, with no idle cycle between pushes. Each push reports the first
  // response of its pair that is not OKAY, and the wait states of both data phases.
  task automatic push_series(input logic [63:0] descriptors [$], output ahb_response_e responses [$],
                             output int unsigned waits [$]);
    transfer_t transfer;
    batch.delete();
    transfer.write = 1'b1;
    transfer.size  = 3'd2;
    foreach (descriptors[index]) begin
      transfer.address = 12'h014;
      transfer.data    = descriptors[index][31:0];
      batch.push_back(transfer);
      transfer.address = 12'h018;
      transfer.data    = descriptors[index][63:32];
      batch.push_back(transfer);
    end
    submit(1'b0);
    responses.delete();
    waits.delete();
    foreach (descriptors[index]) begin
      responses.push_back((batch[2 * index].response != AHB_OKAY) ? batch[2 * index].response :
                          batch[2 * index + 1].response);
      waits.push_back(batch[2 * index].waits + batch[2 * index + 1].waits);
    end
  endtask

endmodule

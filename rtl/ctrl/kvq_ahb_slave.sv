// AHB-Lite register slave in hclk, with the fabric half of the register crossing and of the descriptor FIFO.
module kvq_ahb_slave
  import kvq_pkg::*;
(
  input  logic             hclk,
  input  logic             hrst_n,

  // AHB-LITE
  input  logic             ahb_hsel,
  input  logic             ahb_hready,
  input  logic             ahb_hwrite,
  input  logic [11:0]      ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       ahb_htrans,          // NONSEQ and SEQ are treated alike
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_irq,

  // REGISTER CROSSING
  output logic             cross_request,
  output logic [3:0]       cross_index,
  output logic             cross_write,
  output logic [31:0]      cross_write_data,
  input  logic             cross_acknowledge,   // clk
  input  logic [31:0]      cross_read_data,     // clk, stable while acknowledged

  // RESET HANDSHAKE
  output logic             fabric_hold,         // asks the core half to drain and reset
  output logic             fabric_clear,        // the fabric half has been cleared
  input  logic             core_hold,           // clk, the core half is in reset
  input  logic             core_reset_n,        // clk, the partition's synchronous core reset
  input  logic             core_irq,            // clk

  // DESCRIPTOR FIFO
  output logic [3:0][63:0] fifo_words,
  output logic [2:0]       fifo_write_gray,
  input  logic [2:0]       fifo_read_gray,      // clk
  input  logic [8:0]       credit_gray          // clk, queue slots released to the fabric
);

  localparam int FIFO_DEPTH = 4;
  localparam int TAIL_CYCLES = 4;    // the top's fabric reset synchronizer releases 2 hclk cycles after the pin

  localparam logic [3:0] INDEX_CAPABILITY = REG_CAPABILITY[5:2];
  localparam logic [3:0] INDEX_DESC_LO    = REG_DESC_LO[5:2];
  localparam logic [3:0] INDEX_DESC_HI    = REG_DESC_HI[5:2];
  localparam logic [3:0] INDEX_QUEUE_FREE = REG_QUEUE_FREE[5:2];
  localparam logic [3:0] INDEX_STATUS     = REG_STATUS[5:2];
  localparam logic [3:0] INDEX_COMMITS    = REG_COMMITS[5:2];
  localparam logic [3:0] INDEX_ERR_LO     = REG_ERR_LO[5:2];
  localparam logic [3:0] INDEX_ERR_HI     = REG_ERR_HI[5:2];
  localparam logic [3:0] INDEX_LAST       = REG_IRQ_ENABLE[5:2];

  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // SYNCHRONIZERS
  // The handshake synchronizers have no reset, so that after its own reset each half sees the other's
  // true state at once and never mistakes a cleared synchronizer for an idle partner.
  logic       acknowledge_sync;
  logic       core_hold_sync;
  logic       core_reset_n_sync;
  logic       core_reset_sync;
  logic [2:0] fifo_read_sync;
  logic [8:0] credit_sync;
  logic       irq_sync;

  kvq_sync u_sync_acknowledge (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (cross_acknowledge),
    .sync_out (acknowledge_sync)
  );

  kvq_sync u_sync_core_hold (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_hold),
    .sync_out (core_hold_sync)
  );

  // The core reset comes straight from the top's distribution register, to answer ERROR as early as
  // possible after it falls.
  kvq_sync u_sync_core_reset (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (core_reset_n),
    .sync_out (core_reset_n_sync)
  );

  assign core_reset_sync = !core_reset_n_sync;

  kvq_sync #(
    .WIDTH (3)
  ) u_sync_fifo_read (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (fifo_read_gray),
    .sync_out (fifo_read_sync)
  );

  kvq_sync #(
    .WIDTH (9)
  ) u_sync_credit (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (credit_gray),
    .sync_out (credit_sync)
  );

  kvq_sync u_sync_irq (
    .clk      (hclk),
    .rst_n    (hrst_n),
    .async_in (core_irq),
    .sync_out (irq_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= irq_sync;
    end
  end

  // RESET HANDSHAKE
  // In HOLD the request, the crossing flops and the FIFO write pointer are frozen until the core half
  // reports that it is in reset. In RELEASE they are cleared and the core half may leave reset. SETTLE
  // gives the core half's pointers time to reach this side before accesses start again.
  typedef enum logic [1:0] {
    CROSS_HOLD,
    CROSS_RELEASE,
    CROSS_SETTLE,
    CROSS_RUN
  } cross_state_e;

  cross_state_e cross_state;
  cross_state_e cross_state_next;
  logic [1:0]   settle_count;
  logic         cross_run;
  logic         cross_clear;

  always_comb begin
    cross_state_next = cross_state;
    case (cross_state)
      CROSS_HOLD: begin
        if (core_hold_sync) begin
          cross_state_next = CROSS_RELEASE;
        end
      end
      CROSS_RELEASE: begin
        if (!core_hold_sync) begin
          cross_state_next = CROSS_SETTLE;
        end
      end
      CROSS_SETTLE: begin
        if (core_hold_sync) begin
          cross_state_next = CROSS_HOLD;
        end else if (settle_count == 2'd3) begin
          cross_state_next = CROSS_RUN;
        end
      end
      default: begin
        if (core_hold_sync) begin
          cross_state_next = CROSS_HOLD;
        end
      end
    endcase
    if (!hrst_n) begin
      cross_state_next = CROSS_HOLD;
    end
  end

  always_ff @(posedge hclk) begin
    cross_state  <= cross_state_next;
    fabric_hold  <= cross_state_next == CROSS_HOLD;
    fabric_clear <= cross_state_next == CROSS_RELEASE;
    if (cross_state != CROSS_SETTLE) begin
      settle_count <= '0;
    end else begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign cross_run   = cross_state == CROSS_RUN;
  assign cross_clear = cross_state == CROSS_HOLD && cross_state_next == CROSS_RELEASE;

  // QUEUE SPACE AND FIFO ROOM
  logic [8:0] push_count;       // pushes since the crossing was last cleared
  logic [2:0] fifo_write;       // the write pointer in binary, decoded from its Gray register
  logic [2:0] fifo_write_next;
  logic       push_pending;     // a push in its data phase
  logic       lo_pending;       // a DESC_LO write in its data phase
  logic [8:0] queue_free;
  logic [8:0] queue_free_now;
  logic [2:0] fifo_used;
  logic       queue_space;
  logic       fifo_room;

  assign fifo_write      = {fifo_write_gray[2], fifo_write_gray[2] ^ fifo_write_gray[1],
                            fifo_write_gray[2] ^ fifo_write_gray[1] ^ fifo_write_gray[0]};
  assign fifo_write_next = fifo_write + 1'b1;
  assign queue_free     = gray_to_binary(credit_sync) - push_count;
  assign queue_free_now = queue_free - 9'(push_pending);
  assign fifo_used      = fifo_write + 3'(push_pending) - gray_to_binary({6'd0, fifo_read_sync})[2:0];
  assign queue_space    = queue_free_now != '0;
  assign fifo_room      = fifo_used != 3'(FIFO_DEPTH);

  // ADDRESS PHASE
  logic       accept;
  logic [3:0] address_index;
  logic       address_mapped;
  logic       address_read_only;
  logic       address_local;
  logic       address_error;

  assign accept            = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign address_index     = ahb_haddr[5:2];
  assign address_mapped    = ahb_haddr[11:6] == '0 && ahb_haddr[1:0] == '0 && address_index <= INDEX_LAST;
  assign address_read_only = address_index == INDEX_CAPABILITY || address_index == INDEX_QUEUE_FREE
                          || address_index == INDEX_STATUS || address_index == INDEX_COMMITS
                          || address_index == INDEX_ERR_LO || address_index == INDEX_ERR_HI;
  assign address_local     = address_index == INDEX_DESC_LO || address_index == INDEX_DESC_HI
                          || address_index == INDEX_QUEUE_FREE;
  assign address_error     = ahb_hsize != 3'b010 || !address_mapped || (ahb_hwrite && address_read_only)
                          || core_reset_sync;

  // TRANSFER STATE
  // The state bits are the response outputs themselves: {hreadyout, hresp}.
  typedef enum logic [1:0] {
    BUS_WAIT         = 2'b00,
    BUS_ERROR_FIRST  = 2'b01,
    BUS_IDLE         = 2'b10,
    BUS_ERROR_SECOND = 2'b11
  } bus_state_e;

  bus_state_e bus_state;
  logic [3:0] phase_index;
  logic       phase_write;
  logic       phase_local;
  logic       phase_started;    // the crossing flops hold this transfer
  logic       phase_error;      // the transfer gets ERROR once the slave runs again
  logic [TAIL_CYCLES-1:0] tail_age;   // a one for each recent cycle in reset that took a transfer
  logic [31:0] desc_lo;

  assign ahb_hreadyout = bus_state[1];
  assign ahb_hresp     = bus_state[0];

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      phase_started <= 1'b0;
      push_pending  <= 1'b0;
      lo_pending    <= 1'b0;
      desc_lo       <= '0;

      // The synchronized reset releases a few cycles after the pin, so a transfer that the master
      // starts in that tail is taken and held with wait states, not lost. A transfer that was waiting
      // when the reset came is dropped, as the master abandons it. The hold lasts at most TAIL_CYCLES,
      // longer than the tail, so no power-up state outlives the reset.
      tail_age <= {tail_age[TAIL_CYCLES-2:0], accept};
      if (bus_state == BUS_WAIT && tail_age != '0) begin
        bus_state <= BUS_WAIT;
      end else if (accept) begin
        bus_state   <= BUS_WAIT;
        phase_index <= address_index;
        phase_write <= ahb_hwrite;
        phase_local <= address_local;
        phase_error <= address_error;
      end else begin
        bus_state <= BUS_IDLE;
      end
    end else begin
      push_pending <= 1'b0;
      lo_pending   <= 1'b0;
      tail_age     <= '0;

      // data phases that complete at this edge
      if (lo_pending) begin
        desc_lo <= ahb_hwdata;
      end

      case (bus_state)
        BUS_ERROR_FIRST: begin
          bus_state <= BUS_ERROR_SECOND;
        end

        BUS_WAIT: begin
          if (phase_error || core_reset_sync || (phase_started && !cross_run)) begin
            bus_state     <= BUS_ERROR_FIRST;
            phase_started <= 1'b0;
          end else if (!cross_run) begin
            bus_state <= BUS_WAIT;
          end else if (phase_local) begin
            if (phase_write && phase_index == INDEX_DESC_HI) begin
              if (!queue_space) begin
                bus_state <= BUS_ERROR_FIRST;
              end else if (fifo_room) begin
                bus_state    <= BUS_IDLE;
                push_pending <= 1'b1;
              end
            end else if (phase_write) begin
              bus_state  <= BUS_IDLE;
              lo_pending <= 1'b1;
            end else begin
              bus_state <= BUS_IDLE;
            end
          end else if (phase_started && cross_request && acknowledge_sync) begin
            bus_state     <= BUS_IDLE;
            phase_started <= 1'b0;
          end else if (!phase_started && !cross_request && !acknowledge_sync) begin
            phase_started <= 1'b1;
          end
        end

        default: begin
          if (accept) begin
            phase_index   <= address_index;
            phase_write   <= ahb_hwrite;
            phase_local   <= address_local;
            phase_error   <= 1'b0;
            phase_started <= 1'b0;
            if (address_error) begin
              bus_state <= BUS_ERROR_FIRST;
            end else if (cross_run && address_local) begin
              if (ahb_hwrite && address_index == INDEX_DESC_HI) begin
                if (!queue_space) begin
                  bus_state <= BUS_ERROR_FIRST;
                end else if (fifo_room) begin
                  bus_state    <= BUS_IDLE;
                  push_pending <= 1'b1;
                end else begin
                  bus_state <= BUS_WAIT;
                end
              end else begin
                bus_state  <= BUS_IDLE;
                lo_pending <= ahb_hwrite;
              end
            end else begin
              bus_state <= BUS_WAIT;
            end
          end else begin
            bus_state <= BUS_IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if (bus_state[1] && accept && cross_run && address_local && !ahb_hwrite) begin
      ahb_hrdata <= address_index == INDEX_QUEUE_FREE ? 32'(queue_free_now) : '0;
    end else if (bus_state == BUS_WAIT && cross_run && phase_local && !phase_write) begin
      ahb_hrdata <= phase_index == INDEX_QUEUE_FREE ? 32'(queue_free_now) : '0;
    end else if (bus_state == BUS_WAIT && cross_run && phase_started && cross_request && acknowledge_sync) begin
      ahb_hrdata <= cross_read_data;
    end
  end

  // REGISTER CROSSING
  // The index, direction and data are loaded one cycle before the request rises and are never reset,
  // so the core half can only ever capture a stable access. The fabric reset may cut the edge that loads
  // them, but it then stays low at the next edge, where the request would rise: the request, one flop,
  // alone decides whether an access is made.
  always_ff @(posedge hclk) begin
    if (cross_clear) begin
      cross_request <= 1'b0;
    end else if (hrst_n && cross_run && bus_state == BUS_WAIT && !core_reset_sync) begin
      if (phase_started && !cross_request && !acknowledge_sync) begin
        cross_request <= 1'b1;
      end else if (cross_request && acknowledge_sync) begin
        cross_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (hrst_n && cross_run && bus_state == BUS_WAIT && !core_reset_sync && !phase_local
        && !phase_started && !cross_request && !acknowledge_sync) begin
      cross_index      <= phase_index;
      cross_write      <= phase_write;
      cross_write_data <= ahb_hwdata;
    end
  end

  // DESCRIPTOR FIFO
  // The fabric reset asserts asynchronously to hclk, so an edge that it cuts can find some of these flops
  // in reset and the rest not. A push is therefore decided by one flop alone: the bit of the Gray write
  // pointer that it changes. The pointer has no binary copy, and the slot is written on every push, reset
  // or not, at the place that the Gray pointer gives; a push that the pointer takes always finds its own
  // descriptor there, and one that it leaves lands beyond the pointer, where the core half never reads.
  // The pointer and the push count are cleared only by the reset handshake, so a completed push survives
  // hrst_n and is drained once. The push count is read only while the crossing runs, after that clear.
  always_ff @(posedge hclk) begin
    if (cross_clear) begin
      fifo_write_gray <= '0;
      push_count      <= '0;
    end else if (hrst_n && push_pending) begin
      fifo_write_gray <= fifo_write_next ^ (fifo_write_next >> 1);
      push_count      <= push_count + 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (push_pending) begin
      fifo_words[fifo_write[1:0]] <= {ahb_hwdata, desc_lo};
    end
  end

endmodule

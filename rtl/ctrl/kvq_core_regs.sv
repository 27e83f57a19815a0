// Core half of the register crossing and the register file, in clk.
module kvq_core_regs
  import kvq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // REGISTER CROSSING
  input  logic               cross_request,       // hclk
  input  logic [3:0]         cross_index,         // hclk, stable while requested
  input  logic               cross_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        cross_write_data,    // no register is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic               cross_acknowledge,
  output logic [31:0]        cross_read_data,

  // RESET HANDSHAKE
  input  logic               fabric_hold,         // hclk
  input  logic               fabric_clear,        // hclk
  output logic               core_hold,
  output logic               core_irq,

  // DESCRIPTOR FIFO
  input  logic               fifo_empty,
  input  logic               fifo_write_zero,
  output logic               fifo_active,
  output logic               fifo_reset,

  // SCHEDULER SETTINGS
  output logic               schedule_enable,
  output logic [STAMP_W-1:0] now,
  output logic [STAMP_W-1:0] int4_age,
  output logic [STAMP_W-1:0] int2_age,

  // STATUS
  input  logic               queue_idle,
  input  logic [5:0]         entries_in_use,

  // RETIREMENT
  input  logic               retire_valid,
  input  logic               retire_failed,
  input  logic [PAGE_W-1:0]  retire_src,
  input  logic [PAGE_W-1:0]  retire_dst,
  input  logic [STAMP_W-1:0] retire_birth
);

  localparam logic [3:0] INDEX_CAPABILITY = REG_CAPABILITY[5:2];
  localparam logic [3:0] INDEX_CONTROL    = REG_CONTROL[5:2];
  localparam logic [3:0] INDEX_NOW        = REG_NOW[5:2];
  localparam logic [3:0] INDEX_INT4_AGE   = REG_INT4_AGE[5:2];
  localparam logic [3:0] INDEX_INT2_AGE   = REG_INT2_AGE[5:2];
  localparam logic [3:0] INDEX_STATUS     = REG_STATUS[5:2];
  localparam logic [3:0] INDEX_COMMITS    = REG_COMMITS[5:2];
  localparam logic [3:0] INDEX_ERR_STATUS = REG_ERR_STATUS[5:2];
  localparam logic [3:0] INDEX_ERR_LO     = REG_ERR_LO[5:2];
  localparam logic [3:0] INDEX_ERR_HI     = REG_ERR_HI[5:2];
  localparam logic [3:0] INDEX_IRQ_ENABLE = REG_IRQ_ENABLE[5:2];

  localparam logic [31:0] CAPABILITY = {8'd0, 8'(ENTRIES), 8'(LANES), 8'(LANE_CHANNELS)};

  // SYNCHRONIZERS
  // Not reset, for the same reason as on the fabric side.
  logic request_sync;
  logic fabric_hold_sync;
  logic fabric_clear_sync;

  kvq_sync u_sync_request (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (cross_request),
    .sync_out (request_sync)
  );

  kvq_sync u_sync_fabric_hold (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (fabric_hold),
    .sync_out (fabric_hold_sync)
  );

  kvq_sync u_sync_fabric_clear (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (fabric_clear),
    .sync_out (fabric_clear_sync)
  );

  // RESET HANDSHAKE
  // In DRAIN the fabric half has frozen its FIFO write pointer, which is given time to arrive before
  // every completed push is moved into the queue. In RESET the core half is cleared and waits until the
  // fabric half reports that it has cleared its own, with no request up and the write pointer at zero.
  typedef enum logic [1:0] {
    CORE_RUN,
    CORE_DRAIN,
    CORE_RESET
  } core_state_e;

  core_state_e core_state;
  core_state_e core_state_next;
  logic [1:0]  drain_count;

  always_comb begin
    core_state_next = core_state;
    case (core_state)
      CORE_RUN: begin
        if (fabric_hold_sync) begin
          core_state_next = CORE_DRAIN;
        end
      end
      CORE_DRAIN: begin
        if (drain_count == 2'd3 && fifo_empty) begin
          core_state_next = CORE_RESET;
        end
      end
      default: begin
        if (fabric_clear_sync && !fabric_hold_sync && !request_sync && fifo_write_zero) begin
          core_state_next = CORE_RUN;
        end
      end
    endcase
    if (!rst_n) begin
      core_state_next = CORE_RESET;
    end
  end

  always_ff @(posedge clk) begin
    core_state <= core_state_next;
    core_hold  <= core_state_next == CORE_RESET;
    if (core_state != CORE_DRAIN) begin
      drain_count <= '0;
    end else if (drain_count != 2'd3) begin
      drain_count <= drain_count + 1'b1;
    end
  end

  assign fifo_active = core_state == CORE_RUN || core_state == CORE_DRAIN;
  assign fifo_reset  = core_state == CORE_RESET;

  // ACCESS
  // An access is taken only while both halves run. Its index and data are held by the fabric half
  // from before the request rose until after the acknowledge is seen.
  logic access;
  logic access_write;

  assign access       = core_state == CORE_RUN && request_sync && !cross_acknowledge;
  assign access_write = access && cross_write;

  always_ff @(posedge clk) begin
    if (!rst_n || core_state == CORE_RESET) begin
      cross_acknowledge <= 1'b0;
    end else if (access) begin
      cross_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      cross_acknowledge <= 1'b0;
    end
  end

  // SETTINGS
  logic irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      schedule_enable <= 1'b0;
      now             <= '0;
      int4_age        <= '1;
      int2_age        <= '1;
      irq_enable      <= 1'b0;
    end else if (access_write) begin
      case (cross_index)
        INDEX_CONTROL:    schedule_enable <= cross_write_data[0];
        INDEX_NOW:        now             <= cross_write_data[STAMP_W-1:0];
        INDEX_INT4_AGE:   int4_age        <= cross_write_data[STAMP_W-1:0];
        INDEX_INT2_AGE:   int2_age        <= cross_write_data[STAMP_W-1:0];
        INDEX_IRQ_ENABLE: irq_enable      <= cross_write_data[0];
        default:          ;
      endcase
    end
  end

  // COMMITS
  logic [31:0] commits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commits <= '0;
    end else if (retire_valid && !retire_failed) begin
      commits <= commits + 1'b1;
    end
  end

  // ERROR LOG
  // A write that clears bit 0 in the same cycle as a failure lets that failure be logged.
  logic [1:0]  err_status;
  logic [31:0] err_lo;
  logic [31:0] err_hi;
  logic [1:0]  err_clear;
  logic        err_logged;
  logic        failure;

  assign err_clear  = access_write && cross_index == INDEX_ERR_STATUS ? cross_write_data[1:0] : 2'b00;
  assign err_logged = err_status[0] && !err_clear[0];
  assign failure    = retire_valid && retire_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_status <= '0;
      err_lo     <= '0;
      err_hi     <= '0;
    end else begin
      err_status <= err_status & ~err_clear;
      if (failure && !err_logged) begin
        err_status[0] <= 1'b1;
        err_lo        <= {retire_dst[7:0], retire_src};
        err_hi        <= {retire_birth, retire_dst[PAGE_W-1:8]};
      end else if (failure) begin
        err_status[1] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_irq <= 1'b0;
    end else begin
      core_irq <= err_status[0] && irq_enable;
    end
  end

  // READ DATA
  // Held from the access until the next one, so it is stable while acknowledged.
  always_ff @(posedge clk) begin
    if (access && !cross_write) begin
      case (cross_index)
        INDEX_CAPABILITY: cross_read_data <= CAPABILITY;
        INDEX_CONTROL:    cross_read_data <= 32'(schedule_enable);
        INDEX_NOW:        cross_read_data <= 32'(now);
        INDEX_INT4_AGE:   cross_read_data <= 32'(int4_age);
        INDEX_INT2_AGE:   cross_read_data <= 32'(int2_age);
        INDEX_STATUS:     cross_read_data <= {15'd0, queue_idle && entries_in_use == '0, 10'd0, entries_in_use};
        INDEX_COMMITS:    cross_read_data <= commits;
        INDEX_ERR_STATUS: cross_read_data <= 32'(err_status);
        INDEX_ERR_LO:     cross_read_data <= err_lo;
        INDEX_ERR_HI:     cross_read_data <= err_hi;
        INDEX_IRQ_ENABLE: cross_read_data <= 32'(irq_enable);
        default:          cross_read_data <= '0;
      endcase
    end
  end

endmodule

// Scheduler that ages the queue head and issues it as a job to the next lane in rotation.
module kvq_scheduler
  import kvq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // SETTINGS
  input  logic                       schedule_enable,
  input  logic [STAMP_W-1:0]         now,
  input  logic [STAMP_W-1:0]         int4_age,
  input  logic [STAMP_W-1:0]         int2_age,

  // QUEUE HEAD
  input  logic                       head_valid,
  input  logic [63:0]                head_descriptor,
  output logic                       take,

  // TRACKER
  output logic [PAGE_W-1:0]          head_page,
  input  logic                       head_busy,
  input  logic                       free_available,
  input  logic [$clog2(ENTRIES)-1:0] free_entry,
  output logic                       alloc_valid,
  output logic [PAGE_W-1:0]          alloc_src,
  output logic [PAGE_W-1:0]          alloc_dst,
  output logic                       alloc_fmt,
  output logic [STAMP_W-1:0]         alloc_birth,

  // LANES
  input  logic [LANES-1:0]           lane_full,
  output logic [1:0]                 take_lane,
  output logic                       take_fmt,
  output logic [$clog2(ENTRIES)-1:0] take_entry,

  // JOB PORT
  output logic                       job_valid,
  output logic [1:0]                 job_lane,
  output logic                       job_fmt,
  output logic [PAGE_W-1:0]          job_src,
  output logic [PAGE_W-1:0]          job_dst
);

  // DESCRIPTOR FIELDS
  logic [PAGE_W-1:0]  head_src;
  logic [PAGE_W-1:0]  head_dst;
  logic [STAMP_W-1:0] head_birth;

  assign head_src   = head_descriptor[23:0];
  assign head_dst   = {head_descriptor[47:32], head_descriptor[31:24]};
  assign head_birth = head_descriptor[63:48];
  assign head_page  = head_src;

  // AGE AND FORMAT
  // Two register stages, so a new head waits until both hold its own values.
  logic [1:0]         head_settle;
  logic [STAMP_W-1:0] age;
  logic               old_int2;
  logic               old_int4;

  always_ff @(posedge clk) begin
    if (!rst_n || !head_valid) begin
      head_settle <= '0;
    end else if (head_settle != 2'd3) begin
      head_settle <= head_settle + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    age      <= now - head_birth;
    old_int2 <= age >= int2_age;
    old_int4 <= age >= int4_age;
  end

  // TAKE
  // Everything but the tracker's answers is registered one cycle ahead. The tracker's head_busy is
  // valid by then, because the head has been presented for at least two cycles.
  logic [1:0] lane_next;
  logic       ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready     <= 1'b0;
      lane_next <= '0;
    end else begin
      ready <= schedule_enable && head_valid && head_settle >= 2'd2 && (old_int2 || old_int4)
               && !lane_full[lane_next] && !take;
      if (take) begin
        lane_next <= lane_next + 1'b1;
      end
    end
  end

  assign take        = ready && !head_busy && free_available;
  assign take_lane   = lane_next;
  assign take_fmt    = old_int2 ? FMT_INT2 : FMT_INT4;
  assign take_entry  = free_entry;

  assign alloc_valid = take;
  assign alloc_src   = head_src;
  assign alloc_dst   = head_dst;
  assign alloc_fmt   = take_fmt;
  assign alloc_birth = head_birth;

  // JOB PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      job_lane <= lane_next;
      job_fmt  <= take_fmt;
      job_src  <= head_src;
      job_dst  <= head_dst;
    end
  end

endmodule

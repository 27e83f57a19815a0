// Dispatcher: takes control's scheduled pages and queues them per lane for the two AXI4 managers.
module kvq_dispatch
  import kvq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // scheduled pages from control
  input  logic                         job_valid,
  input  logic [1:0]                   job_lane,
  input  logic                         job_fmt,
  input  logic [PAGE_W-1:0]            job_src,
  input  logic [PAGE_W-1:0]            job_dst,

  // source pages to the read manager
  output logic [LANES-1:0]             page_valid,
  output logic [LANES-1:0][PAGE_W-1:0] page_src,
  input  logic [LANES-1:0]             page_take,

  // page formats to the lanes
  output logic [LANES-1:0]             lj_valid,
  output logic [LANES-1:0]             lj_fmt,

  // destination pages to the write manager
  output logic                         write_valid,
  output logic [1:0]                   write_lane,
  output logic                         write_fmt,
  output logic [PAGE_W-1:0]            write_dst
);

  localparam int SLOTS  = PAGES_PER_LANE;
  localparam int SLOT_W = $clog2(SLOTS);

  // JOB REGISTER
  // The job crosses the die from control's east edge, so it is captured here in the AXI strip.
  logic              job_valid_q;
  logic [1:0]        job_lane_q;
  logic              job_fmt_q;
  logic [PAGE_W-1:0] job_src_q;
  logic [PAGE_W-1:0] job_dst_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid_q <= 1'b0;
    end else begin
      job_valid_q <= job_valid;
    end
  end

  always_ff @(posedge clk) begin
    job_lane_q <= job_lane;
    job_fmt_q  <= job_fmt;
    job_src_q  <= job_src;
    job_dst_q  <= job_dst;
  end

  // READ QUEUES
  // Control holds at most PAGES_PER_LANE pages a lane between job and page-complete report, and a page
  // leaves this queue before its report, so the queue cannot overflow.
  logic [LANES-1:0][SLOTS-1:0][PAGE_W-1:0] queue_src;
  logic [LANES-1:0][SLOTS-1:0]             queue_fmt;
  logic [LANES-1:0][SLOT_W-1:0]            queue_head;
  logic [LANES-1:0][SLOT_W-1:0]            queue_tail;
  logic [LANES-1:0][SLOT_W:0]              queue_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    logic            push;
    logic [SLOT_W:0] count_kept;
    logic [SLOT_W:0] count_next;

    // page_take follows ARREADY, so it only picks one of two counts made from registers.
    assign push       = job_valid_q && (job_lane_q == lane);
    assign count_kept = queue_count[lane] + (SLOT_W + 1)'(push);
    assign count_next = page_take[lane] ? count_kept - 1'b1 : count_kept;

    // The read manager's pick starts from a registered flag, not from a pointer compare.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_head[lane]  <= '0;
        queue_tail[lane]  <= '0;
        queue_count[lane] <= '0;
        page_valid[lane]  <= 1'b0;
      end else begin
        if (push) begin
          queue_tail[lane] <= queue_tail[lane] + 1'b1;
        end
        if (page_take[lane]) begin
          queue_head[lane] <= queue_head[lane] + 1'b1;
        end
        queue_count[lane] <= count_next;
        page_valid[lane]  <= count_next != '0;
      end
    end

    // One clock gate an entry in place of a load multiplexer on each bit.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic              slot_clk;
      logic [PAGE_W-1:0] slot_src;
      logic              slot_fmt;

      kvq_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && (queue_tail[lane] == slot)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_src <= job_src_q;
        slot_fmt <= job_fmt_q;
      end

      assign queue_src[lane][slot] = slot_src;
      assign queue_fmt[lane][slot] = slot_fmt;
    end

    assign page_src[lane] = queue_src[lane][queue_head[lane]];

    // PAGE FORMAT TO THE LANE
    // Sent as the page's first burst is requested, so it leads the page's first beat.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lj_valid[lane] <= 1'b0;
      end else begin
        lj_valid[lane] <= page_take[lane];
      end
    end

    always_ff @(posedge clk) begin
      lj_fmt[lane] <= queue_fmt[lane][queue_head[lane]];
    end
  end

  // WRITE SIDE
  assign write_valid = job_valid_q;
  assign write_lane  = job_lane_q;
  assign write_fmt   = job_fmt_q;
  assign write_dst   = job_dst_q;

endmodule

// Bookkeeping of each lane's pages in job order, for the read beats and the page-complete reports.
module kvq_lane_book
  import kvq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // JOBS
  input  logic                                 take,
  input  logic [1:0]                           take_lane,
  input  logic                                 take_fmt,
  input  logic [$clog2(ENTRIES)-1:0]           take_entry,
  output logic [LANES-1:0]                     lane_full,

  // READ BEATS
  input  logic                                 rb_valid,
  input  logic [1:0]                           rb_lane,
  input  logic                                 rb_error,
  output logic                                 read_error_valid,
  output logic [$clog2(ENTRIES)-1:0]           read_error_entry,
  output logic [1:0]                           beat_slot,     // slot of the page the beat belongs to
  output logic                                 beat_second,   // the page's last beat

  // PAGE-COMPLETE REPORTS
  input  logic                                 bd_valid,
  input  logic [1:0]                           bd_lane,
  input  logic                                 bd_error,
  output logic                                 done_valid,
  output logic [$clog2(ENTRIES)-1:0]           done_entry,
  output logic                                 done_error,

  // PAGE FORMATS BY LANE AND SLOT
  output logic [LANES-1:0][PAGES_PER_LANE-1:0] page_fmt
);

  localparam int SLOT_W       = $clog2(PAGES_PER_LANE);
  localparam int ENTRY_W      = $clog2(ENTRIES);
  localparam int PAGE_BEATS   = 2 * TOKENS + 2;     // token rows, then two scale beats
  localparam int BEAT_W       = $clog2(PAGE_BEATS);

  logic [LANES-1:0][PAGES_PER_LANE-1:0][ENTRY_W-1:0] slot_entry;
  logic [LANES-1:0][SLOT_W:0]                        job_pointer;
  logic [LANES-1:0][SLOT_W:0]                        read_pointer;
  logic [LANES-1:0][SLOT_W:0]                        done_pointer;
  logic [LANES-1:0][BEAT_W-1:0]                      beat_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_take;
    logic lane_beat;
    logic lane_done;

    assign lane_take = take && take_lane == lane;
    assign lane_beat = rb_valid && rb_lane == lane;
    assign lane_done = bd_valid && bd_lane == lane;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        job_pointer[lane]  <= '0;
        read_pointer[lane] <= '0;
        done_pointer[lane] <= '0;
        beat_count[lane]   <= '0;
      end else begin
        if (lane_take) begin
          job_pointer[lane] <= job_pointer[lane] + 1'b1;
        end
        if (lane_beat) begin
          if (beat_count[lane] == BEAT_W'(PAGE_BEATS - 1)) begin
            beat_count[lane]   <= '0;
            read_pointer[lane] <= read_pointer[lane] + 1'b1;
          end else begin
            beat_count[lane] <= beat_count[lane] + 1'b1;
          end
        end
        if (lane_done) begin
          done_pointer[lane] <= done_pointer[lane] + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (lane_take) begin
        slot_entry[lane][job_pointer[lane][SLOT_W-1:0]] <= take_entry;
        page_fmt[lane][job_pointer[lane][SLOT_W-1:0]]   <= take_fmt;
      end
    end

    assign lane_full[lane] = job_pointer[lane] - done_pointer[lane] == (SLOT_W + 1)'(PAGES_PER_LANE);
  end

  // READ BEATS
  logic [BEAT_W-1:0] rb_beat_count;

  assign rb_beat_count    = beat_count[rb_lane];
  assign beat_slot        = read_pointer[rb_lane][SLOT_W-1:0];
  assign beat_second      = rb_beat_count == BEAT_W'(PAGE_BEATS - 1);
  assign read_error_valid = rb_valid && rb_error;
  assign read_error_entry = slot_entry[rb_lane][beat_slot];

  // PAGE-COMPLETE REPORTS
  assign done_valid      = bd_valid;
  assign done_entry      = slot_entry[bd_lane][done_pointer[bd_lane][SLOT_W-1:0]];
  assign done_error      = bd_error;

endmodule

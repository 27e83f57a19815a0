// AXI4 read manager: requests each lane's page in two-beat bursts and steers the R beats onto the read bus.
module kvq_axi_read
  import kvq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // AXI4 read address and data
  output logic                         axr_arvalid,
  input  logic                         axr_arready,
  output logic [ADDR_W-1:0]            axr_araddr,
  output logic [7:0]                   axr_arlen,
  output logic [2:0]                   axr_arsize,
  output logic [1:0]                   axr_arburst,
  input  logic                         axr_rvalid,
  output logic                         axr_rready,
  input  logic [RDATA_W-1:0]           axr_rdata,
  input  logic [1:0]                   axr_rresp,
  input  logic                         axr_rlast,

  // source pages from the dispatcher
  input  logic [LANES-1:0]             page_valid,
  input  logic [LANES-1:0][PAGE_W-1:0] page_src,
  output logic [LANES-1:0]             page_take,

  // lane credits
  input  logic [LANES-1:0]             ib_credit,
  input  logic [LANES-1:0]             rb_credit,

  // read bus at the east edge
  output logic                         bus_valid,
  output logic [LANES-1:0]             bus_lane_valid,
  output logic [1:0]                   bus_lane,
  output logic                         bus_scale,
  output logic                         bus_error,
  output logic [RDATA_W-1:0]           bus_data
);

  localparam int TAGS          = 64;                // bursts in flight, covers 128 cycles of read latency
  localparam int TAG_W         = $clog2(TAGS);
  localparam int ROW_W         = $clog2(TOKENS) + 1;
  localparam int BUFFERS       = 2;                 // INT8 page buffers a lane
  localparam int LANDING_W     = $clog2(STAGE_BEATS + 1);
  localparam int BURST_SPACING = 8;                 // cycles between one lane's bursts
  localparam int SPACING_W     = $clog2(BURST_SPACING);

  // AXI constants
  localparam logic [1:0] RESP_SLVERR = 2'b10;       // SLVERR and DECERR fail the page

  assign axr_arlen   = 8'd1;
  assign axr_arsize  = 3'd6;
  assign axr_arburst = 2'b01;

  // LANE CREDITS IN
  // The lanes' credit pulses travel the length of the bus channel and are captured here.
  logic [LANES-1:0] ib_credit_q;
  logic [LANES-1:0] rb_credit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ib_credit_q <= '0;
      rb_credit_q <= '0;
    end else begin
      ib_credit_q <= ib_credit;
      rb_credit_q <= rb_credit;
    end
  end

  // LANE READ STATE
  logic [LANES-1:0]                   reading;          // a page is part way through its bursts
  logic [LANES-1:0][PAGE_W-1:0]       read_page;
  logic [LANES-1:0][ROW_W-1:0]        read_row;         // token row, TOKENS for the scale burst
  logic [LANES-1:0][1:0]              buffer_credits;
  logic [LANES-1:0][SPACING_W-1:0]    holdoff;
  logic [LANES-1:0]                   eligible;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_eligible
    logic buffer_free;

    // A returning buffer credit counts in the cycle it arrives, to keep the lane's buffer loop short.
    assign buffer_free = (buffer_credits[lane] != '0) || ib_credit_q[lane];

    // A lane stages one beat in four cycles, so it gets at most one burst every BURST_SPACING cycles.
    // This keeps every landing buffer draining as fast as it fills, and RREADY high in steady state.
    assign eligible[lane] = (holdoff[lane] == '0) && (reading[lane] || (page_valid[lane] && buffer_free));
  end

  // ROTATION
  logic [1:0] turn;
  logic       pick_any;
  logic [1:0] pick;

  always_comb begin
    pick_any = 1'b0;
    pick     = turn;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      if (eligible[turn + 2'(offset)]) begin
        pick_any = 1'b1;
        pick     = turn + 2'(offset);
      end
    end
  end

  // BURST ADDRESS
  logic                  tag_room;
  logic                  ar_free;
  logic                  issue;
  logic                  starting;
  logic [PAGE_W-1:0]     burst_page;
  logic [ROW_W-1:0]      burst_row;
  logic                  burst_scale;

  assign starting    = !reading[pick];
  assign burst_page  = starting ? page_src[pick] : read_page[pick];
  assign burst_row   = starting ? '0 : read_row[pick];
  assign burst_scale = burst_row == ROW_W'(TOKENS);

  // ARREADY only loads the address register, as AXI requires; the pick is ready from registers.
  assign ar_free = !axr_arvalid || axr_arready;
  assign issue   = ar_free && pick_any && tag_room;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_take
    assign page_take[lane] = issue && starting && (pick == lane);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axr_arvalid <= 1'b0;
    end else if (ar_free) begin
      axr_arvalid <= issue;
    end
  end

  // Rows are 128 bytes apart and the scales sit at offset 4096, which is row TOKENS.
  always_ff @(posedge clk) begin
    if (issue) begin
      axr_araddr <= ADDR_W'({burst_page, burst_row, 7'd0});
    end
  end

  // LANE STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (issue) begin
      turn <= pick + 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic       chosen;
    logic [1:0] credits_kept;

    assign chosen       = issue && (pick == lane);
    assign credits_kept = buffer_credits[lane] + 2'(ib_credit_q[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reading[lane]        <= 1'b0;
        read_row[lane]       <= '0;
        buffer_credits[lane] <= 2'(BUFFERS);
        holdoff[lane]        <= '0;
      end else begin
        if (chosen) begin
          reading[lane]  <= !burst_scale;
          read_row[lane] <= burst_row + 1'b1;
        end
        buffer_credits[lane] <= page_take[lane] ? credits_kept - 1'b1 : credits_kept;
        if (chosen) begin
          holdoff[lane] <= SPACING_W'(BURST_SPACING - 1);
        end else if (holdoff[lane] != '0) begin
          holdoff[lane] <= holdoff[lane] - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (page_take[lane]) begin
        read_page[lane] <= page_src[lane];
      end
    end
  end

  // TAG FIFO
  // One entry a burst in request order, naming the lane and whether the burst holds scales.
  logic [TAGS-1:0][2:0] tag_entry;                  // {lane, scale}
  logic [2:0]           push_tag;
  logic [TAG_W-1:0]     tag_head;
  logic [TAG_W-1:0]     tag_tail;
  logic [TAG_W:0]       tag_count;
  logic                 r_accept;
  logic                 tag_pop;

  assign r_accept = axr_rvalid && axr_rready;
  assign tag_pop  = r_accept && axr_rlast;
  assign tag_room = tag_count != (TAG_W + 1)'(TAGS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head  <= '0;
      tag_tail  <= '0;
      tag_count <= '0;
    end else begin
      if (issue) begin
        tag_tail <= tag_tail + 1'b1;
      end
      if (tag_pop) begin
        tag_head <= tag_head + 1'b1;
      end
      // ARREADY arrives late, so it only picks one of the counts that the register already gives.
      if (issue && !tag_pop) begin
        tag_count <= tag_count + 1'b1;
      end else if (tag_pop && !issue) begin
        tag_count <= tag_count - 1'b1;
      end
    end
  end

  assign push_tag = {pick, burst_scale};

  always_ff @(posedge clk) begin
    if (issue) begin
      tag_entry[tag_tail] <= push_tag;
    end
  end

  // The head entry and the one behind it are kept in registers, so that the credit check for RREADY
  // does not wait for a read of the 64-entry array. Either register is refilled from a push that lands
  // in its place in the same cycle; a stale value is never used while its entry is empty.
  logic [2:0] head_tag;
  logic [2:0] next_tag;
  logic [1:0] head_lane;
  logic [1:0] next_lane;

  always_ff @(posedge clk) begin
    if (!tag_pop) begin
      if (tag_count == '0) begin
        head_tag <= push_tag;
      end
      if (tag_count == (TAG_W + 1)'(1)) begin
        next_tag <= push_tag;
      end
    end else begin
      head_tag <= (tag_count == (TAG_W + 1)'(1)) ? push_tag : next_tag;
      next_tag <= (tag_count == (TAG_W + 1)'(2)) ? push_tag : tag_entry[tag_head + TAG_W'(2)];
    end
  end

  assign head_lane = head_tag[2:1];
  assign next_lane = next_tag[2:1];

  // EAST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid      <= 1'b0;
      bus_lane_valid <= '0;
    end else begin
      bus_valid <= r_accept;
      for (int lane = 0; lane < LANES; lane++) begin
        bus_lane_valid[lane] <= r_accept && (head_lane == 2'(lane));
      end
    end
  end

  always_ff @(posedge clk) begin
    bus_data  <= axr_rdata;
    bus_lane  <= head_lane;
    bus_scale <= head_tag[0];
    bus_error <= axr_rresp >= RESP_SLVERR;
  end

  // LANDING CREDITS
  // A credit is taken as a beat is accepted; the beat always goes west in the next cycle. The top's own
  // share of the credit loop is 4 cycles: the halfway stage, the lane's port register, the credit capture
  // register and this counter. Of the 12 cycles that six credits cover, 8 are left to the lane, from its
  // port register to its credit register.
  logic [LANES-1:0][LANDING_W-1:0] landing;
  logic [LANES-1:0][LANDING_W-1:0] landing_idle;
  logic [LANES-1:0][LANDING_W-1:0] landing_beat;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_landing
    assign landing_idle[lane] = landing[lane] + LANDING_W'(rb_credit_q[lane]);
    assign landing_beat[lane] = landing_idle[lane] - LANDING_W'(head_lane == 2'(lane));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        landing[lane] <= LANDING_W'(STAGE_BEATS);
      end else begin
        landing[lane] <= r_accept ? landing_beat[lane] : landing_idle[lane];
      end
    end
  end

  // RREADY
  // RREADY for the next cycle needs a credit for the lane of the beat that can arrive in it. The three
  // cases are prepared from registers, and RVALID and RLAST from the pins only choose among them.
  logic ready_idle;
  logic ready_beat;
  logic ready_last;

  assign ready_idle = (tag_count == '0) || (landing_idle[head_lane] != '0);
  assign ready_beat = landing_beat[head_lane] != '0;
  assign ready_last = (tag_count <= (TAG_W + 1)'(1)) || (landing_beat[next_lane] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axr_rready <= 1'b0;
    end else if (!r_accept) begin
      axr_rready <= ready_idle;
    end else if (axr_rlast) begin
      axr_rready <= ready_last;
    end else begin
      axr_rready <= ready_beat;
    end
  end

endmodule

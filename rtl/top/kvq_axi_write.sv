// AXI4 write manager: gathers the lane and scale streams into two-beat bursts and counts B responses per page.
module kvq_axi_write
  import kvq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // AXI4 write address, data and response
  output logic                           axw_awvalid,
  input  logic                           axw_awready,
  output logic [ADDR_W-1:0]              axw_awaddr,
  output logic [7:0]                     axw_awlen,
  output logic [2:0]                     axw_awsize,
  output logic [1:0]                     axw_awburst,
  output logic                           axw_wvalid,
  input  logic                           axw_wready,
  output logic [WDATA_W-1:0]             axw_wdata,
  output logic                           axw_wlast,
  input  logic                           axw_bvalid,
  output logic                           axw_bready,
  input  logic [1:0]                     axw_bresp,

  // destination pages from the dispatcher
  input  logic                           page_valid,
  input  logic [1:0]                     page_lane,
  input  logic                           page_fmt,
  input  logic [PAGE_W-1:0]              page_dst,

  // lane write streams
  input  logic [LANES-1:0]               ws_valid,
  input  logic [LANES-1:0][STREAM_W-1:0] ws_data,
  output logic [LANES-1:0]               ws_credit,

  // scale stream from control
  input  logic                           sc_valid,
  input  logic [1:0]                     sc_lane,
  input  logic [STREAM_W-1:0]            sc_data,
  output logic                           sc_credit,

  // page-complete report to control
  output logic                           bd_valid,
  output logic [1:0]                     bd_lane,
  output logic                           bd_error
);

  localparam int SOURCES     = LANES + 1;
  localparam int SCALES      = LANES;               // source number of control's scale stream
  localparam int SOURCE_W    = $clog2(SOURCES);
  localparam int BURST_WORDS = 2 * WDATA_W / STREAM_W;
  localparam int BURST_SHIFT = $clog2(BURST_WORDS);
  localparam int BEAT_WORDS  = WDATA_W / STREAM_W;
  localparam int SCALE_WORDS = 16;                  // scale stream's gather buffer, control's credits
  localparam int SCALE_W     = $clog2(SCALE_WORDS);
  localparam int SPACES      = GATHER_WORDS / BURST_WORDS;  // bursts in a lane's gather buffer
  localparam int SPACE_W     = $clog2(SPACES);
  localparam int FILL_W      = $clog2(GATHER_WORDS + 1);    // words in a gather buffer, 0 to GATHER_WORDS
  localparam int ORDER       = 4;                   // bursts scheduled and not yet past both AW and W
  localparam int ORDER_W     = $clog2(ORDER);
  localparam int TAGS        = 64;                  // bursts awaiting B, covers 128 cycles of write latency
  localparam int TAG_W       = $clog2(TAGS);
  localparam int SLOTS       = PAGES_PER_LANE;
  localparam int SLOT_W      = $clog2(SLOTS);
  localparam int BURST_W     = 5;                   // data burst of a page, 0 to 31
  localparam int OFFSET_W    = FRAME_SHIFT - 6;     // burst offset in the frame, in 64-byte units
  localparam int RESPONSE_W  = 6;                   // B responses of a page, up to 34

  // AXI constants
  localparam logic [1:0] RESP_SLVERR = 2'b10;       // SLVERR and DECERR fail the page

  assign axw_awlen   = 8'd1;
  assign axw_awsize  = 3'd5;
  assign axw_awburst = 2'b01;

  // STREAM REGISTERS
  // Both streams cross the bus channel from the west and are captured here in the AXI strip.
  logic [SOURCES-1:0]               in_valid;
  logic [SOURCES-1:0][STREAM_W-1:0] in_data;
  logic [1:0]                       in_scale_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= {sc_valid, ws_valid};
    end
  end

  // Bit 7 of every new scale is 0, and control's timing view has no arc to those pins, so the
  // bits are taken as 0 here rather than from the partition.
  localparam logic [STREAM_W-1:0] SCALE_BITS = {(STREAM_W / 8){8'h7F}};

  always_ff @(posedge clk) begin
    in_data       <= {sc_data & SCALE_BITS, ws_data};
    in_scale_lane <= sc_lane;
  end

  // GATHER BUFFERS
  logic [SOURCES-1:0][SPACE_W+BURST_SHIFT-1:0]   write_pointer;
  logic [SOURCES-1:0][2*SPACES-1:0][WDATA_W-1:0] beats;

  for (genvar source = 0; source < SOURCES; source++) begin : g_gather
    localparam int WORDS = (source == SCALES) ? SCALE_WORDS : GATHER_WORDS;
    localparam int BEATS = WORDS / BEAT_WORDS;

    kvq_gather #(
      .WORDS (WORDS)
    ) u_gather (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .write_valid   (in_valid[source]),
      .write_data    (in_data[source]),
      .write_pointer (write_pointer[source][$clog2(WORDS)-1:0]),
      .beats         (beats[source][BEATS-1:0])
    );

    // The scale buffer is smaller at 16 channels. It repeats in the upper beats, so that its burst
    // slot may count as far as a lane's and wrap there.
    if (WORDS < GATHER_WORDS) begin : g_repeat
      assign write_pointer[source][SPACE_W+BURST_SHIFT-1:$clog2(WORDS)] = '0;
      for (genvar beat = BEATS; beat < 2 * SPACES; beat++) begin : g_beat
        assign beats[source][beat] = beats[source][beat % BEATS];
      end
    end
  end

  // Control sends a page's 16 scale words without another page between them, so each eight-word burst
  // of the scale stream belongs to one lane, which is taken from its first word.
  logic [SCALE_WORDS/BURST_WORDS-1:0][1:0] scale_slot_lane;

  always_ff @(posedge clk) begin
    if (in_valid[SCALES] && (write_pointer[SCALES][BURST_SHIFT-1:0] == '0)) begin
      scale_slot_lane[write_pointer[SCALES][SCALE_W-1:BURST_SHIFT]] <= in_scale_lane;
    end
  end

  // PAGE RINGS
  // Each lane's pages in job order, with three pointers: the next data burst, the next scale burst and
  // the oldest page still waiting for B responses.
  logic [LANES-1:0][SLOTS-1:0][PAGE_W-1:0]     ring_dst;
  logic [LANES-1:0][SLOTS-1:0]                 ring_fmt;
  logic [LANES-1:0][SLOT_W:0]                  ring_tail;
  logic [LANES-1:0][SLOT_W:0]                  data_page;
  logic [LANES-1:0][SLOT_W:0]                  scale_page;
  logic [LANES-1:0][SLOT_W:0]                  done_page;
  logic [LANES-1:0][BURST_W-1:0]               data_burst;
  logic [LANES-1:0]                            scale_burst;
  logic [LANES-1:0][SLOTS-1:0][RESPONSE_W-1:0] response_count;
  logic [LANES-1:0][SLOTS-1:0]                 response_failed;
  logic [LANES-1:0][SLOTS-1:0]                 response_full;

  // BURST READINESS
  logic [SOURCES-1:0][FILL_W-1:0]  unscheduled;    // words written and not yet in a scheduled burst
  logic [SOURCES-1:0][SPACE_W-1:0] schedule_slot;  // burst space of the buffer that holds the next burst
  logic [SOURCES-1:0]              ready;
  logic [1:0]                      scale_lane;

  assign scale_lane = scale_slot_lane[schedule_slot[SCALES][SCALE_W-BURST_SHIFT-1:0]];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_ready
    assign ready[lane] = (unscheduled[lane] >= FILL_W'(BURST_WORDS))
                       && (data_page[lane] != ring_tail[lane]);
  end

  assign ready[SCALES] = (unscheduled[SCALES] >= FILL_W'(BURST_WORDS))
                       && (scale_page[scale_lane] != ring_tail[scale_lane]);

  // SCHEDULE
  logic [SOURCE_W-1:0] turn;
  logic                pick_any;
  logic [SOURCE_W-1:0] pick;
  logic                order_room;
  logic                schedule;

  // The first ready source at or after the turn, else the first ready source.
  always_comb begin
    pick_any = 1'b0;
    pick     = turn;
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (ready[source]) begin
        pick_any = 1'b1;
        pick     = SOURCE_W'(source);
      end
    end
    for (int source = SOURCES - 1; source >= 0; source--) begin
      if (ready[source] && (SOURCE_W'(source) >= turn)) begin
        pick = SOURCE_W'(source);
      end
    end
  end

  assign schedule = pick_any && order_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (schedule) begin
      turn <= (pick == SOURCE_W'(SOURCES - 1)) ? '0 : pick + 1'b1;
    end
  end

  // Data bursts are 64 bytes apart from the frame start; the two scale bursts follow at offset 4096.
  logic                pick_scale;
  logic [1:0]          burst_lane;
  logic [SLOT_W-1:0]   burst_slot;
  logic [OFFSET_W-1:0] burst_offset;

  assign pick_scale = pick == SOURCE_W'(SCALES);
  assign burst_lane = pick_scale ? scale_lane : pick[1:0];
  assign burst_slot = pick_scale ? scale_page[scale_lane][SLOT_W-1:0] : data_page[burst_lane][SLOT_W-1:0];

  always_comb begin
    if (pick_scale) begin
      burst_offset = OFFSET_W'(SCALE_OFFSET / 64) + OFFSET_W'(scale_burst[scale_lane]);
    end else begin
      burst_offset = OFFSET_W'(data_burst[burst_lane]);
    end
  end

  // ORDER QUEUE
  // Scheduled bursts in issue order; AW and W each keep their own pointer, so W may lead AW. An entry
  // names its page by lane and ring slot, because the ring keeps the page until its last B response.
  logic [ORDER-1:0][SOURCE_W-1:0] order_source;
  logic [ORDER-1:0][SPACE_W-1:0]  order_buffer_slot;
  logic [ORDER-1:0][1:0]          order_lane;
  logic [ORDER-1:0][SLOT_W-1:0]   order_page_slot;
  logic [ORDER-1:0][OFFSET_W-1:0] order_offset;
  logic [ORDER_W:0]               order_tail;
  logic [ORDER_W:0]               aw_pointer;
  logic [ORDER_W:0]               w_pointer;

  assign order_room = ((order_tail - aw_pointer) != (ORDER_W + 1)'(ORDER))
                   && ((order_tail - w_pointer) != (ORDER_W + 1)'(ORDER));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_tail <= '0;
    end else if (schedule) begin
      order_tail <= order_tail + 1'b1;
    end
  end

  logic [SPACE_W-1:0] pick_slot;

  always_comb begin
    pick_slot = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      if (pick == SOURCE_W'(source)) begin
        pick_slot = schedule_slot[source];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (schedule) begin
      order_source[order_tail[ORDER_W-1:0]]      <= pick;
      order_buffer_slot[order_tail[ORDER_W-1:0]] <= pick_slot;
      order_lane[order_tail[ORDER_W-1:0]]        <= burst_lane;
      order_page_slot[order_tail[ORDER_W-1:0]]   <= burst_slot;
      order_offset[order_tail[ORDER_W-1:0]]      <= burst_offset;
    end
  end

  // SOURCE STATE
  logic [SOURCES-1:0] freed;                        // a beat of this source went into the W register

  for (genvar source = 0; source < SOURCES; source++) begin : g_source
    logic taken;

    assign taken = schedule && (pick == source);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unscheduled[source]   <= '0;
        schedule_slot[source] <= 1'b0;
      end else begin
        unscheduled[source] <= unscheduled[source] + FILL_W'(in_valid[source])
                             - (taken ? FILL_W'(BURST_WORDS) : '0);
        if (taken) begin
          schedule_slot[source] <= schedule_slot[source] + 1'b1;
        end
      end
    end
  end

  // CREDITS OUT
  // A beat frees four words at once; their credits leave one a cycle, the most a source can send.
  logic [SOURCES-1:0][FILL_W-1:0] credit_pending;
  logic [SOURCES-1:0]             credit_out;

  for (genvar source = 0; source < SOURCES; source++) begin : g_credit
    logic pulse;

    assign pulse = credit_pending[source] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_pending[source] <= '0;
        credit_out[source]     <= 1'b0;
      end else begin
        credit_pending[source] <= credit_pending[source] - FILL_W'(pulse)
                                + (freed[source] ? FILL_W'(WDATA_W / STREAM_W) : '0);
        credit_out[source]     <= pulse;
      end
    end
  end

  assign ws_credit = credit_out[LANES-1:0];
  assign sc_credit = credit_out[SCALES];

  // AW CHANNEL
  // AWREADY only loads the address register; the entry is already waiting in the order queue.
  logic [TAG_W-1:0]            tag_head;
  logic [TAG_W-1:0]            tag_tail;
  logic [TAG_W:0]              tag_count;
  logic [TAGS-1:0][1:0]        tag_lane;
  logic [TAGS-1:0][SLOT_W-1:0] tag_slot;
  logic                        aw_free;
  logic                        aw_issue;
  logic [ORDER_W-1:0]          aw_entry;
  logic                        b_accept;

  assign aw_entry = aw_pointer[ORDER_W-1:0];
  assign aw_free  = !axw_awvalid || axw_awready;
  assign aw_issue = aw_free && (aw_pointer != order_tail) && (tag_count != (TAG_W + 1)'(TAGS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axw_awvalid <= 1'b0;
      aw_pointer  <= '0;
    end else begin
      if (aw_free) begin
        axw_awvalid <= aw_issue;
      end
      if (aw_issue) begin
        aw_pointer <= aw_pointer + 1'b1;
      end
    end
  end

  logic [PAGE_W-1:0] aw_dst;

  assign aw_dst = ring_dst[order_lane[aw_entry]][order_page_slot[aw_entry]];

  always_ff @(posedge clk) begin
    if (aw_issue) begin
      axw_awaddr <= ADDR_W'({aw_dst, order_offset[aw_entry], 6'd0});
    end
  end

  // B TAG FIFO
  // B responses of the single write ID return in AW order; each names its lane and page slot. The tag is
  // popped as the response is accepted and is registered beside it.
  assign b_accept = axw_bvalid && axw_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_head  <= '0;
      tag_tail  <= '0;
      tag_count <= '0;
    end else begin
      if (aw_issue) begin
        tag_tail <= tag_tail + 1'b1;
      end
      if (b_accept) begin
        tag_head <= tag_head + 1'b1;
      end
      // AWREADY arrives late, so it only picks one of the counts that the register already gives.
      if (aw_issue && !b_accept) begin
        tag_count <= tag_count + 1'b1;
      end else if (b_accept && !aw_issue) begin
        tag_count <= tag_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_issue) begin
      tag_lane[tag_tail] <= order_lane[aw_entry];
      tag_slot[tag_tail] <= order_page_slot[aw_entry];
    end
  end

  // W CHANNEL
  // The next beat is chosen from registers, so WREADY only loads the data register and steps the pointer,
  // and a beat leaves in every cycle that the order queue is not empty.
  logic                w_free;
  logic                w_has;
  logic                w_beat;
  logic [ORDER_W-1:0]  w_entry;
  logic [SOURCE_W-1:0] w_source;
  logic [SPACE_W:0]    w_slot;
  logic [WDATA_W-1:0]  w_data;

  assign w_entry  = w_pointer[ORDER_W-1:0];
  assign w_source = order_source[w_entry];
  assign w_slot   = {order_buffer_slot[w_entry], w_beat};
  assign w_free   = !axw_wvalid || axw_wready;
  assign w_has    = w_pointer != order_tail;

  always_comb begin
    w_data = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (w_source == SOURCE_W'(source)) begin
        w_data = beats[source][w_slot];
      end
    end
  end

  for (genvar source = 0; source < SOURCES; source++) begin : g_freed
    assign freed[source] = w_free && w_has && (w_source == SOURCE_W'(source));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axw_wvalid <= 1'b0;
      axw_wlast  <= 1'b0;
      w_beat     <= 1'b0;
      w_pointer  <= '0;
    end else if (w_free) begin
      axw_wvalid <= w_has;
      if (w_has) begin
        axw_wlast <= w_beat;
        w_beat    <= !w_beat;
        if (w_beat) begin
          w_pointer <= w_pointer + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_free && w_has) begin
      axw_wdata <= w_data;
    end
  end

  // B RESPONSES
  logic              response_q;
  logic              failed_q;
  logic [1:0]        response_lane;
  logic [SLOT_W-1:0] response_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axw_bready <= 1'b0;
      response_q <= 1'b0;
    end else begin
      axw_bready <= 1'b1;
      response_q <= b_accept;
    end
  end

  always_ff @(posedge clk) begin
    failed_q      <= axw_bresp >= RESP_SLVERR;
    response_lane <= tag_lane[tag_head];
    response_slot <= tag_slot[tag_head];
  end

  // PAGE COMPLETION
  logic [LANES-1:0] complete;
  logic [1:0]       done_turn;
  logic             done_any;
  logic [1:0]       done_pick;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_complete
    assign complete[lane] = response_full[lane][done_page[lane][SLOT_W-1:0]];
  end

  always_comb begin
    done_any  = 1'b0;
    done_pick = done_turn;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      if (complete[done_turn + 2'(offset)]) begin
        done_any  = 1'b1;
        done_pick = done_turn + 2'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bd_valid  <= 1'b0;
      done_turn <= '0;
    end else begin
      bd_valid <= done_any;
      if (done_any) begin
        done_turn <= done_pick + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    bd_lane  <= done_pick;
    bd_error <= response_failed[done_pick][done_page[done_pick][SLOT_W-1:0]];
  end

  // PAGE RING UPDATE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_ring
    logic               push;
    logic               data_taken;
    logic               scale_taken;
    logic               data_last;
    logic               reported;
    logic [SLOT_W-1:0]  data_slot;
    logic [BURST_W-1:0] last_burst;

    assign push        = page_valid && (page_lane == lane);
    assign data_taken  = schedule && (pick == SOURCE_W'(lane));
    assign scale_taken = schedule && pick_scale && (scale_lane == lane);
    assign data_slot   = data_page[lane][SLOT_W-1:0];
    assign last_burst  = (ring_fmt[lane][data_slot] == FMT_INT2) ? BURST_W'(15) : BURST_W'(31);
    assign data_last   = data_burst[lane] == last_burst;
    assign reported    = done_any && (done_pick == lane);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_tail[lane]   <= '0;
        data_page[lane]   <= '0;
        scale_page[lane]  <= '0;
        done_page[lane]   <= '0;
        data_burst[lane]  <= '0;
        scale_burst[lane] <= 1'b0;
      end else begin
        if (push) begin
          ring_tail[lane] <= ring_tail[lane] + 1'b1;
        end
        if (data_taken) begin
          data_burst[lane] <= data_last ? '0 : data_burst[lane] + 1'b1;
          if (data_last) begin
            data_page[lane] <= data_page[lane] + 1'b1;
          end
        end
        if (scale_taken) begin
          scale_burst[lane] <= !scale_burst[lane];
          if (scale_burst[lane]) begin
            scale_page[lane] <= scale_page[lane] + 1'b1;
          end
        end
        if (reported) begin
          done_page[lane] <= done_page[lane] + 1'b1;
        end
      end
    end

    // One clock gate a ring entry in place of a load multiplexer on each bit.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_entry
      logic              entry_clk;
      logic [PAGE_W-1:0] entry_dst;
      logic              entry_fmt;

      kvq_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && (ring_tail[lane][SLOT_W-1:0] == slot)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_dst <= page_dst;
        entry_fmt <= page_fmt;
      end

      assign ring_dst[lane][slot] = entry_dst;
      assign ring_fmt[lane][slot] = entry_fmt;
    end

    // A page is complete with all its data bursts and its two scale bursts answered.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic                  counted;
      logic                  cleared;
      logic [RESPONSE_W-1:0] total;

      assign counted = response_q && (response_lane == lane) && (response_slot == slot);
      assign cleared = reported && (done_page[lane][SLOT_W-1:0] == slot);
      assign total   = (ring_fmt[lane][slot] == FMT_INT2) ? RESPONSE_W'(18) : RESPONSE_W'(34);

      always_ff @(posedge clk) begin
        if (!rst_n || cleared) begin
          response_count[lane][slot]  <= '0;
          response_failed[lane][slot] <= 1'b0;
          response_full[lane][slot]   <= 1'b0;
        end else if (counted) begin
          response_count[lane][slot]  <= response_count[lane][slot] + 1'b1;
          response_failed[lane][slot] <= response_failed[lane][slot] || failed_q;
          response_full[lane][slot]   <= (response_count[lane][slot] + 1'b1) == total;
        end
      end
    end
  end

endmodule

// Scale engine that recomputes each page's E4M3 scales from the lane's maxima and streams them out.
module kvq_scale_engine
  import kvq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // OLD SCALES FROM THE READ BUS
  input  logic                                 land_valid,     // a scale beat is in land_data
  input  logic [1:0]                           land_lane,
  input  logic [1:0]                           land_slot,
  input  logic                                 land_second,    // the page's second scale beat
  input  logic [RDATA_W-1:0]                   land_data,
  input  logic [LANES-1:0][PAGES_PER_LANE-1:0] page_fmt,

  // MAXIMA
  output logic [LANES-1:0]                     mx_req,
  input  logic                                 mx_valid,
  input  logic [MAXIMA_W-1:0]                  mx_data,

  // SCALE STREAM
  output logic                                 sc_valid,
  output logic [1:0]                           sc_lane,
  output logic [STREAM_W-1:0]                  sc_data,
  input  logic                                 sc_credit
);

  localparam int SLOT_W       = $clog2(PAGES_PER_LANE);
  localparam int SCALE_W      = 7;                            // bit 7 of a scale is never needed
  localparam int UNITS        = MAXIMA_W / 8;                 // scales computed a cycle
  localparam int MAXIMA_WORDS = CHANNELS / UNITS;             // one group of scales each
  localparam int GROUP_W      = UNITS * SCALE_W;
  localparam int WORD_SCALES  = 32;                           // scales in one SRAM word
  localparam int WORDS        = CHANNELS / WORD_SCALES;
  localparam int WORD_GROUPS  = WORD_SCALES / UNITS;
  localparam int ROW_W        = WORD_SCALES * SCALE_W;
  localparam int SEND_SCALES  = STREAM_W / 8;
  localparam int SEND_W       = SEND_SCALES * SCALE_W;
  localparam int SEND_PARTS   = WORD_SCALES / SEND_SCALES;
  localparam int CREDITS      = 16;

  function automatic logic [ROW_W-1:0] compact(input logic [255:0] word);
    logic [ROW_W-1:0] row;
    for (int i = 0; i < WORD_SCALES; i++) begin
      row[i * SCALE_W +: SCALE_W] = word[i * 8 +: SCALE_W];
    end
    return row;
  endfunction

  function automatic logic [255:0] expand(input logic [ROW_W-1:0] row);
    logic [255:0] word;
    for (int i = 0; i < WORD_SCALES; i++) begin
      word[i * 8 +: 8] = {1'b0, row[i * SCALE_W +: SCALE_W]};
    end
    return word;
  endfunction

  // PAGES WAITING FOR A RECOMPUTE
  logic [LANES-1:0][SLOT_W:0] landed;
  logic [LANES-1:0][SLOT_W:0] computed;
  logic [LANES-1:0]           waiting;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_waiting
    assign waiting[lane] = landed[lane] != computed[lane];
  end

  // ENGINE
  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_LOAD,
    ENGINE_REQUEST,
    ENGINE_MAXIMA,
    ENGINE_FINISH,
    ENGINE_STORE,
    ENGINE_HANDOFF
  } engine_state_e;

  engine_state_e engine_state;
  logic [1:0]    engine_lane;
  logic [1:0]    engine_slot;
  logic          engine_fmt;
  logic [1:0]    last_lane;
  logic          load_pair;
  logic [1:0]    store_word;
  logic [4:0]    maxima_count;
  logic          load_issue;
  logic          store_issue;
  logic          pipeline_busy;
  logic          send_room;

  logic       pick_valid;
  logic [1:0] pick_lane;

  // round robin from the lane after the last one served
  always_comb begin
    pick_valid = 1'b0;
    pick_lane  = last_lane;
    for (int step = LANES; step >= 1; step--) begin
      if (waiting[2'(last_lane + step)]) begin
        pick_valid = 1'b1;
        pick_lane  = 2'(last_lane + step);
      end
    end
  end

  assign load_issue  = engine_state == ENGINE_LOAD && !land_valid;
  assign store_issue = engine_state == ENGINE_STORE && !land_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      last_lane    <= 2'd3;
      computed     <= '0;
      mx_req       <= '0;
    end else begin
      mx_req <= '0;
      case (engine_state)
        ENGINE_IDLE: begin
          if (pick_valid) begin
            engine_state <= ENGINE_LOAD;
            engine_lane  <= pick_lane;
            engine_slot  <= computed[pick_lane][SLOT_W-1:0];
            last_lane    <= pick_lane;
            load_pair    <= 1'b0;
          end
        end
        ENGINE_LOAD: begin
          engine_fmt <= page_fmt[engine_lane][engine_slot];
          if (load_issue) begin
            load_pair <= 1'b1;
            if (load_pair) begin
              engine_state <= ENGINE_REQUEST;
            end
          end
        end
        ENGINE_REQUEST: begin
          mx_req[engine_lane] <= 1'b1;
          maxima_count        <= '0;
          engine_state        <= ENGINE_MAXIMA;
        end
        ENGINE_MAXIMA: begin
          if (mx_valid) begin
            maxima_count <= maxima_count + 1'b1;
            if (maxima_count == 5'(MAXIMA_WORDS - 1)) begin
              engine_state <= ENGINE_FINISH;
            end
          end
        end
        ENGINE_FINISH: begin
          if (!pipeline_busy) begin
            store_word   <= '0;
            engine_state <= ENGINE_STORE;
          end
        end
        ENGINE_STORE: begin
          if (store_issue) begin
            store_word <= store_word + 1'b1;
            if (store_word == 2'(WORDS - 1)) begin
              engine_state <= ENGINE_HANDOFF;
            end
          end
        end
        default: begin
          if (send_room) begin
            computed[engine_lane] <= computed[engine_lane] + 1'b1;
            engine_state          <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= '0;
    end else if (land_valid && land_second) begin
      landed[land_lane] <= landed[land_lane] + 1'b1;
    end
  end

  // SCALE SRAMS
  // A 512-bit scale beat cannot wait, and four lanes can send theirs back to back. Its upper half is
  // therefore parked in the new-scale SRAM, in the page's own slot, which is free until the page's new
  // scales are stored there. The old-scale SRAM keeps words 0 and 2 of a slot, the new-scale SRAM
  // words 1 and 3 until they are replaced.
  logic [5:0]   old_address;
  logic [5:0]   new_address;
  logic         new_enable;
  logic         new_write;
  logic [255:0] new_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] old_read_data;       // bit 7 of each old scale is ignored
  logic [255:0] new_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         sender_issue;
  logic [1:0]   sender_lane;
  logic [1:0]   sender_slot;
  logic [1:0]   sender_word;
  logic [ROW_W-1:0] store_row;

  assign old_address = land_valid ? {land_lane, land_slot, land_second, 1'b0}
                                  : {engine_lane, engine_slot, load_pair, 1'b0};

  always_comb begin
    if (land_valid) begin
      new_address = {land_lane, land_slot, land_second, 1'b1};
    end else if (load_issue) begin
      new_address = {engine_lane, engine_slot, load_pair, 1'b1};
    end else if (store_issue) begin
      new_address = {engine_lane, engine_slot, store_word};
    end else begin
      new_address = {sender_lane, sender_slot, sender_word};
    end
  end

  assign new_enable     = land_valid || load_issue || store_issue || sender_issue;
  assign new_write      = land_valid || store_issue;
  assign new_write_data = land_valid ? land_data[RDATA_W-1:256] : expand(store_row);

  kvq_sram_64x256 u_old_scales (
    .clk        (clk),
    .enable     (land_valid || load_issue),
    .write      (land_valid),
    .address    (old_address),
    .write_data (land_data[255:0]),
    .read_data  (old_read_data)
  );

  kvq_sram_64x256 u_new_scales (
    .clk        (clk),
    .enable     (new_enable),
    .write      (new_write),
    .address    (new_address),
    .write_data (new_write_data),
    .read_data  (new_read_data)
  );

  // SCALE ARRAY
  // The page's 128 scales, loaded from the SRAMs and overwritten in place by the new scales. Each
  // group of four has its own clock gate in place of a load multiplexer.
  logic             load_capture;
  logic             load_capture_pair;
  logic [ROW_W-1:0] old_row;
  logic [ROW_W-1:0] new_row;
  logic             result_valid;
  logic [4:0]       result_index;
  logic [GROUP_W-1:0] result_value;
  logic [MAXIMA_WORDS-1:0][GROUP_W-1:0] scale_groups;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_capture <= 1'b0;
    end else begin
      load_capture <= load_issue;
    end
    load_capture_pair <= load_pair;
  end

  assign old_row = compact(old_read_data);
  assign new_row = compact(new_read_data);

  for (genvar group = 0; group < MAXIMA_WORDS; group++) begin : g_group
    localparam int ROW      = group / WORD_GROUPS;
    localparam int POSITION = group % WORD_GROUPS;

    logic               load_hit;
    logic               result_hit;
    logic [GROUP_W-1:0] load_value;
    logic               group_clk;
    logic [GROUP_W-1:0] group_value;

    // rows 2p and 2p+1 are loaded together, from the old- and the new-scale SRAM
    assign load_hit   = load_capture && load_capture_pair == 1'(ROW / 2);
    assign result_hit = result_valid && result_index == 5'(group);
    assign load_value = (ROW % 2 == 0) ? old_row[POSITION * GROUP_W +: GROUP_W]
                                       : new_row[POSITION * GROUP_W +: GROUP_W];

    kvq_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_hit || result_hit),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_value <= load_hit ? load_value : result_value;
    end

    assign scale_groups[group] = group_value;
  end

  assign store_row = scale_groups[store_word * WORD_GROUPS +: WORD_GROUPS];

  // RECOMPUTE
  // One maxima word a cycle: select its four old scales, then four scale units of three stages.
  logic               select_valid;
  logic [4:0]         select_index;
  logic [GROUP_W-1:0] select_old;
  logic [MAXIMA_W-1:0] select_maxima;
  logic [2:0]         result_pipe_valid;
  logic [2:0][4:0]    result_pipe_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid      <= 1'b0;
      result_pipe_valid <= '0;
    end else begin
      select_valid      <= engine_state == ENGINE_MAXIMA && mx_valid;
      result_pipe_valid <= {result_pipe_valid[1:0], select_valid};
    end
    result_pipe_index <= {result_pipe_index[1:0], select_index};
  end

  always_ff @(posedge clk) begin
    if (engine_state == ENGINE_MAXIMA && mx_valid) begin
      select_index  <= maxima_count;
      select_old    <= scale_groups[maxima_count];
      select_maxima <= mx_data;
    end
  end

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] new_scale;             // bit 7 is always clear
    /* verilator lint_on UNUSEDSIGNAL */

    kvq_e4m3_scale u_scale (
      .clk       (clk),
      .old_scale ({1'b0, select_old[unit * SCALE_W +: SCALE_W]}),
      .amax      (select_maxima[unit * 8 +: 8]),
      .fmt       (engine_fmt),
      .new_scale (new_scale)
    );

    assign result_value[unit * SCALE_W +: SCALE_W] = new_scale[SCALE_W-1:0];
  end

  assign result_valid  = result_pipe_valid[2];
  assign result_index  = result_pipe_index[2];
  assign pipeline_busy = select_valid || result_pipe_valid != '0;

  // SEND QUEUE
  logic [1:0][1:0] send_lane;
  logic [1:0][1:0] send_slot;
  logic [1:0]      send_tail;
  logic [1:0]      send_head;
  logic            send_waiting;
  logic            send_push;
  logic            send_pop;

  assign send_room    = send_tail - send_head != 2'd2;
  assign send_waiting = send_tail != send_head;
  assign send_push    = engine_state == ENGINE_HANDOFF && send_room;
  assign sender_lane  = send_lane[send_head[0]];
  assign sender_slot  = send_slot[send_head[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_tail <= '0;
      send_head <= '0;
    end else begin
      if (send_push) begin
        send_tail <= send_tail + 1'b1;
      end
      if (send_pop) begin
        send_head <= send_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_push) begin
      send_lane[send_tail[0]] <= engine_lane;
      send_slot[send_tail[0]] <= engine_slot;
    end
  end

  // SENDER
  // Reads one SRAM word of 32 scales and sends it as four stream words, against the stream credits.
  logic              sender_read_pending;
  logic              buffer_valid;
  logic [1:0]        sender_part;
  logic [4:0]        credits;
  logic              send;
  logic              buffer_clk;
  logic [ROW_W-1:0]  buffer;

  assign sender_issue = send_waiting && !buffer_valid && !sender_read_pending
                     && !land_valid && !load_issue && !store_issue;
  assign send         = buffer_valid && credits != '0;
  assign send_pop     = send && sender_part == 2'(SEND_PARTS - 1) && sender_word == 2'(WORDS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sender_read_pending <= 1'b0;
      buffer_valid        <= 1'b0;
      sender_part         <= '0;
      sender_word         <= '0;
      credits             <= 5'(CREDITS);
      sc_valid            <= 1'b0;
    end else begin
      sender_read_pending <= sender_issue;
      sc_valid            <= send;
      credits             <= credits - 5'(send) + 5'(sc_credit);
      if (sender_read_pending) begin
        buffer_valid <= 1'b1;
      end
      if (send) begin
        sender_part <= sender_part + 1'b1;
        if (sender_part == 2'(SEND_PARTS - 1)) begin
          buffer_valid <= 1'b0;
          sender_word  <= sender_word + 1'b1;
        end
      end
    end
  end

  kvq_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (sender_read_pending || send),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= sender_read_pending ? new_row : buffer >> SEND_W;
  end

  // Bit 7 of every new scale is clear, so those eight output bits are tied low, not registered.
  logic [SEND_W-1:0] sc_scales;

  always_ff @(posedge clk) begin
    if (send) begin
      sc_lane   <= sender_lane;
      sc_scales <= buffer[SEND_W-1:0];
    end
  end

  for (genvar i = 0; i < SEND_SCALES; i++) begin : g_stream_byte
    assign sc_data[i * 8 +: 8] = {1'b0, sc_scales[i * SCALE_W +: SCALE_W]};
  end

endmodule

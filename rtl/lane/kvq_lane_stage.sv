// Landing buffer and stager: read-bus beats in, one INT8 word of sixteen channels a cycle out.
module kvq_lane_stage
  import kvq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // beats from the port registers
  input  logic                                 beat_valid,
  input  logic                                 beat_scale,
  input  logic [RDATA_W-1:0]                   beat_data,
  output logic                                 slot_freed,

  // page start
  input  logic [1:0]                           buffer_free,
  input  logic [1:0]                           array_free,
  output logic                                 page_start,
  output logic                                 page,

  // staged word
  output logic                                 word_valid,
  output logic                                 word_buffer,
  output logic [7:0]                           word_address,   // token, group
  output logic [127:0]                         word_data
);

  localparam int WORD_W         = 128;
  localparam int WORDS_PER_BEAT = RDATA_W / WORD_W;
  localparam int BEATS          = TOKENS * CHANNELS * 8 / RDATA_W;

  // LANDING SLOTS
  logic [STAGE_BEATS-1:0]   write_slot;     // one-hot
  logic [STAGE_BEATS-1:0]   read_slot;      // one-hot
  logic [2:0]               count;
  logic [STAGE_BEATS-1:0]   slot_scale;
  logic [RDATA_W-1:0]       slot_data [STAGE_BEATS];
  logic                     pop;

  for (genvar s = 0; s < STAGE_BEATS; s++) begin : g_slot
    logic               slot_clock;
    logic [RDATA_W-1:0] stored;
    logic               stored_scale;

    kvq_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && write_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored       <= beat_data;
      stored_scale <= beat_scale;
    end

    assign slot_data[s]  = stored;
    assign slot_scale[s] = stored_scale;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= STAGE_BEATS'(1);
      read_slot  <= STAGE_BEATS'(1);
      count      <= 3'd0;
    end else begin
      if (beat_valid) begin
        write_slot <= {write_slot[STAGE_BEATS-2:0], write_slot[STAGE_BEATS-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[STAGE_BEATS-2:0], read_slot[STAGE_BEATS-1]};
      end
      count <= count + 3'(beat_valid) - 3'(pop);
    end
  end

  // STAGER
  logic [1:0]        word;
  logic [5:0]        beat;
  logic              head_present;
  logic              head_scale;
  logic              page_first;
  logic              take_word;
  logic [WORD_W-1:0] selected;

  assign head_present = count != 3'd0;
  assign head_scale   = |(slot_scale & read_slot);
  assign page_first   = beat == 6'd0 && word == 2'd0;

  // a page starts only into a free INT8 buffer and a free maxima array
  assign take_word  = head_present && !head_scale && (!page_first || (buffer_free[page] && array_free[page]));
  assign pop        = head_present && (head_scale || (take_word && word == 2'(WORDS_PER_BEAT - 1)));
  assign page_start = take_word && page_first;
  assign slot_freed = pop;

  always_comb begin
    selected = '0;
    for (int s = 0; s < STAGE_BEATS; s++) begin
      for (int w = 0; w < WORDS_PER_BEAT; w++) begin
        if (read_slot[s] && word == 2'(w)) begin
          selected = selected | slot_data[s][WORD_W*w +: WORD_W];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= 2'd0;
      beat <= 6'd0;
      page <= 1'b0;
    end else if (take_word) begin
      word <= word + 2'd1;
      if (word == 2'(WORDS_PER_BEAT - 1)) begin
        beat <= beat + 6'd1;
        if (beat == 6'(BEATS - 1)) begin
          page <= ~page;
        end
      end
    end
  end

  // STAGED WORD
  logic word_clock;

  kvq_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (take_word),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= take_word;
    end
  end

  // beat b is half of token b / 2, groups 0 to 3 or 4 to 7
  always_ff @(posedge word_clock) begin
    word_buffer  <= page;
    word_address <= {beat, word};
    word_data    <= selected;
  end

endmodule

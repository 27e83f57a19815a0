// Packer and drain: codes into packed page words, and packed pages out on the write stream.
module kvq_lane_pack
  import kvq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // requantizer
  input  logic                                 claim,
  input  logic                                 claim_buffer,
  output logic [1:0]                           buffer_free,
  input  logic                                 code_valid,
  input  logic                                 code_buffer,
  input  logic                                 code_format,
  input  logic                                 code_last,
  input  logic [$clog2(TOKENS*GROUPS)-1:0]     code_index,
  input  logic [LANE_CHANNELS-1:0][3:0]        codes,

  // packed buffers
  output logic [1:0]                           memory_enable,
  output logic [1:0]                           memory_write,
  output logic [1:0][7:0]                      memory_address,
  output logic [STREAM_W-1:0]                  memory_write_data,
  input  logic [1:0][STREAM_W-1:0]             memory_read_data,

  // write stream
  input  logic                                 stream_credit,
  output logic                                 stream_valid,
  output logic [STREAM_W-1:0]                  stream_data
);

  localparam int INT4_WORDS = TOKENS * CHANNELS * 4 / STREAM_W;
  localparam int INT2_WORDS = TOKENS * CHANNELS * 2 / STREAM_W;
  localparam int CREDITS    = GATHER_WORDS;
  localparam int CREDIT_W   = $clog2(CREDITS + 1);
  localparam bit CHAINED    = LANE_CHANNELS > 8;   // next drain starts in the last read of the one before
  localparam int INT4_W     = 4 * LANE_CHANNELS;
  localparam int INT2_W     = 2 * LANE_CHANNELS;
  localparam int INT4_PARTS = STREAM_W / INT4_W;   // lane cycles a packed word takes
  localparam int INT2_PARTS = STREAM_W / INT2_W;

  // PACK
  // A packed word collects the codes of consecutive lane cycles. All parts but the last
  // wait in the held register, in pieces of INT2 width, and the last part goes to
  // memory together with them.
  logic [INT4_W-1:0]                    int4_codes;
  logic [INT2_W-1:0]                    int2_codes;
  logic [INT2_PARTS-2:0][INT2_W-1:0]    held;
  logic [STREAM_W-1:0]                  int4_word;
  logic [STREAM_W-1:0]                  int2_word;
  logic [1:0]                           part;
  logic                                 pack_write;
  logic [7:0]                           pack_address;

  always_comb begin
    for (int c = 0; c < LANE_CHANNELS; c++) begin
      int4_codes[4*c +: 4] = codes[c];
      int2_codes[2*c +: 2] = codes[c][1:0];
    end
  end

  assign part         = code_format == FMT_INT4 ? 2'(code_index % INT4_PARTS) : 2'(code_index % INT2_PARTS);
  assign pack_write   = code_valid && part == (code_format == FMT_INT4 ? 2'(INT4_PARTS - 1) : 2'(INT2_PARTS - 1));
  assign pack_address = code_format == FMT_INT4 ? 8'(code_index / INT4_PARTS) : 8'(code_index / INT2_PARTS);

  always_ff @(posedge clk) begin
    if (code_valid) begin
      for (int k = 0; k < INT2_PARTS - 1; k++) begin
        if (code_format == FMT_INT4 && k < 2 * (INT4_PARTS - 1) && part == 2'(k / 2)) begin
          held[k] <= int4_codes[INT2_W*(k%2) +: INT2_W];
        end
        if (code_format == FMT_INT2 && part == 2'(k)) begin
          held[k] <= int2_codes;
        end
      end
    end
  end

  always_comb begin
    int4_word = '0;
    for (int k = 0; k < 2 * (INT4_PARTS - 1); k++) begin
      int4_word[INT2_W*k +: INT2_W] = held[k];
    end
    int4_word[STREAM_W-INT4_W +: INT4_W] = int4_codes;
  end

  assign int2_word = {int2_codes, held};

  assign memory_write_data = code_format == FMT_INT4 ? int4_word : int2_word;

  // BUFFER STATE
  logic [1:0] writing;
  logic [1:0] full;
  logic [1:0] buffer_format;
  logic       drain_active;
  logic       drain_buffer;
  logic       drain_next;
  logic [7:0] drain_count;
  logic [7:0] drain_last;
  logic [CREDIT_W-1:0] credits;
  logic       drain_start;
  logic       drain_read;
  logic [8:0] drain_remaining;

  // At 16 channels the write bus is full and a lost word is a lost beat, so the next page's drain
  // starts in the cycle of the last read rather than one cycle after it.
  assign drain_start     = (!drain_active || (CHAINED && drain_read && drain_count == drain_last))
                        && full[drain_next];
  assign drain_read      = drain_active && credits != '0;
  assign drain_remaining = {1'b0, drain_last} - {1'b0, drain_count} + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing      <= 2'b00;
      full         <= 2'b00;
      drain_active <= 1'b0;
      drain_next   <= 1'b0;
      credits      <= CREDIT_W'(CREDITS);
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (claim && claim_buffer == 1'(b)) begin
          writing[b] <= 1'b1;
        end else if (code_valid && code_last && code_buffer == 1'(b)) begin
          writing[b] <= 1'b0;
        end

        if (code_valid && code_last && code_buffer == 1'(b)) begin
          full[b] <= 1'b1;
        end else if (drain_start && drain_next == 1'(b)) begin
          full[b] <= 1'b0;
        end
      end

      if (drain_start) begin
        drain_active <= 1'b1;
        drain_next   <= ~drain_next;
      end else if (drain_read && drain_count == drain_last) begin
        drain_active <= 1'b0;
      end

      credits <= credits + CREDIT_W'(stream_credit) - CREDIT_W'(drain_read);
    end
  end

  always_ff @(posedge clk) begin
    if (code_valid && code_last) begin
      buffer_format[code_buffer] <= code_format;
    end

    if (drain_start) begin
      drain_buffer <= drain_next;
      drain_count  <= 8'd0;
      drain_last   <= buffer_format[drain_next] == FMT_INT2 ? 8'(INT2_WORDS - 1) : 8'(INT4_WORDS - 1);
    end else if (drain_read) begin
      drain_count <= drain_count + 8'd1;
    end
  end

  // A buffer is free for the next page while the drain still has up to four words to
  // read with credits in hand, because the first packed word is written four cycles
  // or more after the requantizer starts.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_free[b] = !writing[b] && !full[b] &&
                       (!(drain_active && drain_buffer == 1'(b)) ||
                        (drain_remaining <= 9'd4 && 9'(credits) >= drain_remaining));
    end
  end

  // MEMORY PORTS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      memory_write[b]   = pack_write && code_buffer == 1'(b);
      memory_enable[b]  = memory_write[b] || (drain_read && drain_buffer == 1'(b));
      memory_address[b] = memory_write[b] ? pack_address : drain_count;
    end
  end

  // STREAM OUTPUT
  logic read_1;
  logic buffer_1;
  logic stream_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_1       <= 1'b0;
      stream_valid <= 1'b0;
    end else begin
      read_1       <= drain_read;
      stream_valid <= read_1;
    end
    buffer_1 <= drain_buffer;
  end

  kvq_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (read_1),
    .test_enable (scan_en),
    .gated_clk   (stream_clock)
  );

  always_ff @(posedge stream_clock) begin
    stream_data <= memory_read_data[buffer_1];
  end

endmodule

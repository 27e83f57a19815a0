// Requantizer: LANE_CHANNELS channels a cycle, token by token, with a carried residual per channel.
module kvq_lane_requant
  import kvq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // gains of the next page
  input  logic                                 gain_ready,
  input  logic                                 gain_format,
  output logic                                 gain_taken,
  output logic                                 gain_release,   // the gains may be overwritten from the next cycle
  output logic [$clog2(GROUPS)-1:0]            gain_group,
  input  logic [LANE_CHANNELS-1:0][18:0]       gain,

  // packed buffers
  input  logic [1:0]                           output_free,
  output logic                                 output_claim,
  output logic                                 output_buffer,

  // INT8 page buffers
  output logic                                 read_enable,
  output logic                                 read_buffer,
  output logic [7:0]                           read_address,
  input  logic [1:0][127:0]                    read_data,
  output logic                                 buffer_credit,  // ahead of the last read, see below
  output logic                                 buffer_done,    // the buffer may be written from the next cycle

  // codes
  output logic                                 code_valid,
  output logic                                 code_buffer,
  output logic                                 code_format,
  output logic                                 code_last,
  output logic [$clog2(TOKENS*GROUPS)-1:0]     code_index,
  output logic [LANE_CHANNELS-1:0][3:0]        codes
);

  localparam int PAGE_CYCLES = TOKENS * GROUPS;
  localparam int INDEX_W     = $clog2(PAGE_CYCLES);
  localparam int GROUP_W     = $clog2(GROUPS);
  localparam int WORD_SLICES = 128 / (8 * LANE_CHANNELS);   // lane cycles an INT8 word serves

  // The last token reads the gains of group g in the cycle after index
  // (TOKENS - 1) * GROUPS + g, and the scale unit writes a step seven cycles after it
  // issues it, lowest group first. The next page's steps may therefore issue from six
  // cycles before the last token, one cycle after this index releases them.
  localparam logic [INDEX_W-1:0] GAIN_RELEASE_INDEX = INDEX_W'((TOKENS - 1) * GROUPS - 7);

  // The stager writes a freed buffer one cycle after it sees it free, so the buffer is
  // handed over one index early and its first write follows the last read directly.
  localparam logic [INDEX_W-1:0] BUFFER_DONE_INDEX = INDEX_W'(PAGE_CYCLES - 2);

  // The INT8 credit leaves 16 cycles before the buffer is free, to cover the top's
  // credit loop. Beats that arrive early wait in the landing buffer.
  localparam logic [INDEX_W-1:0] BUFFER_CREDIT_INDEX = INDEX_W'(PAGE_CYCLES - 1 - 16);

  // (x * R + 2^8) / 2^9 plus the 64 of the code rounding, in one constant
  localparam logic signed [27:0] PRODUCT_BIAS = 28'sd33024;
  localparam int                 STAGES       = 3;

  typedef struct packed {
    logic               valid;
    logic               buffer;
    logic               format;
    logic [INDEX_W-1:0] index;
  } control_t;

  // ISSUE
  logic               running;
  logic [INDEX_W-1:0] issue_index;
  logic               page;
  logic               page_format;
  logic               start;
  logic               issue;
  logic [INDEX_W-1:0] index;

  assign start = !running && gain_ready && output_free[page];
  assign issue = running || start;
  assign index = running ? issue_index : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      issue_index <= '0;
      page        <= 1'b0;
    end else if (start) begin
      running     <= 1'b1;
      issue_index <= INDEX_W'(1);
    end else if (running) begin
      issue_index <= issue_index + 1'b1;
      if (issue_index == INDEX_W'(PAGE_CYCLES - 1)) begin
        running <= 1'b0;
        page    <= ~page;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      page_format <= gain_format;
    end
  end

  assign gain_taken    = start;
  assign output_claim  = start;
  assign output_buffer = page;

  assign read_buffer   = page;

  assign gain_release  = issue && index == GAIN_RELEASE_INDEX;
  assign buffer_done   = issue && index == BUFFER_DONE_INDEX;
  assign buffer_credit = issue && index == BUFFER_CREDIT_INDEX;

  // CONTROL PIPELINE
  control_t [STAGES:1] control;
  logic     [STAGES:2] stage_clock;
  logic                code_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 1; n <= STAGES; n++) begin
        control[n].valid <= 1'b0;
      end
    end else begin
      control[1].valid <= issue;
      for (int n = 2; n <= STAGES; n++) begin
        control[n].valid <= control[n-1].valid;
      end
    end
    control[1].buffer <= page;
    control[1].format <= start ? gain_format : page_format;
    control[1].index  <= index;
    for (int n = 2; n <= STAGES; n++) begin
      control[n].buffer <= control[n-1].buffer;
      control[n].format <= control[n-1].format;
      control[n].index  <= control[n-1].index;
    end
  end

  // datapath registers of a stage load only behind a valid entry
  kvq_clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (control[1].valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock[2])
  );

  kvq_clock_gate u_gate_3 (
    .clk         (clk),
    .enable      (control[2].valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock[3])
  );

  kvq_clock_gate u_gate_codes (
    .clk         (clk),
    .enable      (control[3].valid),
    .test_enable (scan_en),
    .gated_clk   (code_clock)
  );

  // STAGE 1: READ WORD AND GAINS
  logic [127:0]                   word_1;
  logic [LANE_CHANNELS-1:0][7:0]  slice_1;
  logic [LANE_CHANNELS-1:0][7:0]  sample_2;
  logic [LANE_CHANNELS-1:0][18:0] gain_2;

  assign word_1     = read_data[control[1].buffer];
  assign gain_group = control[1].index[GROUP_W-1:0];

  if (WORD_SLICES == 1) begin : g_whole_word
    assign read_enable  = issue;
    assign read_address = index;
    assign slice_1      = word_1;
  end else begin : g_half_word
    // A word is read twice, once for each half. The kit's macro model does not promise to hold
    // its output while idle, so the high half is not taken from an idle cycle.
    assign read_enable  = issue;
    assign read_address = index[INDEX_W-1:1];
    assign slice_1      = control[1].index[0] ? word_1[127:64] : word_1[63:0];
  end

  always_ff @(posedge stage_clock[2]) begin
    sample_2 <= slice_1;
    gain_2   <= gain;
  end

  // STAGE 2: MULTIPLY
  logic signed [18:0] scaled_3 [LANE_CHANNELS];

  always_ff @(posedge stage_clock[3]) begin
    for (int c = 0; c < LANE_CHANNELS; c++) begin
      scaled_3[c] <= 19'((28'(signed'(sample_2[c])) * signed'({9'd0, gain_2[c]}) + PRODUCT_BIAS) >>> 9);
    end
  end

  // STAGE 3: ADD THE CARRIED RESIDUAL AND QUANTIZE
  // The sum splits at bit 7 into a level and a fraction. Adding the residual to the
  // fraction moves the level by -1, 0 or +1, and the saturation tests for each of the
  // three are made from the level beforehand, which keeps the residual loop short.
  logic [LANE_CHANNELS-1:0][6:0]  residual [GROUPS];
  logic [LANE_CHANNELS-1:0][6:0]  residual_read;
  logic [LANE_CHANNELS-1:0][6:0]  carried;
  logic [LANE_CHANNELS-1:0][6:0]  residual_next;
  logic [LANE_CHANNELS-1:0][3:0]  code_next;
  logic [GROUPS-1:0]              residual_clock;
  logic [GROUPS-1:0]              group_3;          // one-hot, for the short residual loop
  logic                           first_token;
  logic signed [11:0]             level_max;

  always_ff @(posedge clk) begin
    group_3 <= GROUPS'(1) << control[2].index[GROUP_W-1:0];
  end

  always_comb begin
    residual_read = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_3[g]) begin
        residual_read = residual_read | residual[g];
      end
    end
  end

  // residual carried in from the token before
  always_comb begin
    for (int c = 0; c < LANE_CHANNELS; c++) begin
      carried[c] = residual_read[c];
    end
  end

  // token 0 starts without a residual
  assign first_token = control[3].index[INDEX_W-1:GROUP_W] == '0;
  assign level_max   = control[3].format == FMT_INT2 ? 12'sd1 : 12'sd7;

  always_comb begin
    for (int c = 0; c < LANE_CHANNELS; c++) begin
      logic signed [11:0] level;
      logic signed [8:0]  fraction;
      logic               over_down;
      logic               over_same;
      logic               over_up;
      logic               under_down;
      logic               under_same;
      logic               under_up;
      logic               over;
      logic               under;
      logic [3:0]         moved;

      level      = scaled_3[c][18:7];
      fraction   = signed'({2'b00, scaled_3[c][6:0]}) + (first_token ? 9'sd0 : 9'(signed'(carried[c])));
      over_down  = level > level_max + 12'sd1;
      over_same  = level > level_max;
      over_up    = level > level_max - 12'sd1;
      under_down = level < -level_max + 12'sd1;
      under_same = level < -level_max;
      under_up   = level < -level_max - 12'sd1;

      // fraction below 0 moves the level down, 128 or more moves it up
      if (fraction[8]) begin
        over  = over_down;
        under = under_down;
        moved = level[3:0] - 4'd1;
      end else if (fraction[7]) begin
        over  = over_up;
        under = under_up;
        moved = level[3:0] + 4'd1;
      end else begin
        over  = over_same;
        under = under_same;
        moved = level[3:0];
      end

      if (over) begin
        code_next[c]     = 4'(level_max);
        residual_next[c] = 7'sd63;
      end else if (under) begin
        code_next[c]     = 4'(-level_max);
        residual_next[c] = -7'sd64;
      end else begin
        code_next[c]     = moved;
        residual_next[c] = {~fraction[6], fraction[5:0]};
      end
    end
  end

  // residual array, one clock gate a group
  for (genvar g = 0; g < GROUPS; g++) begin : g_residual
    logic [LANE_CHANNELS-1:0][6:0] stored;

    kvq_clock_gate u_gate (
      .clk         (clk),
      .enable      (control[3].valid && group_3[g]),
      .test_enable (scan_en),
      .gated_clk   (residual_clock[g])
    );

    always_ff @(posedge residual_clock[g]) begin
      stored <= residual_next;
    end

    assign residual[g] = stored;
  end

  // CODES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= control[3].valid;
    end
    code_buffer <= control[3].buffer;
    code_format <= control[3].format;
    code_index  <= control[3].index;
    code_last   <= control[3].index == INDEX_W'(PAGE_CYCLES - 1);
  end

  always_ff @(posedge code_clock) begin
    codes <= code_next;
  end

endmodule

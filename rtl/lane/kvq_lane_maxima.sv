// Channel maxima of the staged page and of the page before it, and the maxima report.
module kvq_lane_maxima
  import kvq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // staged words
  input  logic                                 word_valid,
  input  logic                                 word_array,
  input  logic [7:0]                           word_address,
  input  logic [127:0]                         word_data,
  output logic [1:0]                           array_free,

  // scale step
  output logic [1:0]                           scale_pending,
  output logic [1:0][3:0]                      final_groups,
  input  logic                                 scale_array,
  input  logic [$clog2(CHANNELS*2/LANE_CHANNELS)-1:0] scale_step,
  input  logic                                 scale_done,
  output logic [LANE_CHANNELS/2-1:0][7:0]      scale_data,

  // report
  input  logic                                 report_request,
  output logic                                 report_valid,
  output logic [MAXIMA_W-1:0]                  report_data
);

  localparam int REPORT_WORDS   = CHANNELS * 8 / MAXIMA_W;
  localparam int WORD_CHANNELS  = 16;
  localparam int WORD_GROUPS    = CHANNELS / WORD_CHANNELS;
  localparam int UNITS          = LANE_CHANNELS / 2;
  localparam int STEP_W         = $clog2(CHANNELS / UNITS);
  localparam int PART_W         = $clog2(WORD_CHANNELS / UNITS);

  logic [WORD_CHANNELS-1:0][7:0] maxima [2][WORD_GROUPS];

  // PORTS
  // Each array has a group port for the stager, which the report uses while the
  // stager works on the other array, and the scale step has a port of its own on both
  // arrays, because it starts on a page while the stager still finishes its last token.
  logic [4:0]                    word_token;
  logic [2:0]                    word_group;
  logic [2:0]                    report_group;
  logic                          report_active;
  logic                          report_array;
  logic [1:0]                    report_reads;   // one-hot, report_active on that array
  logic [WORD_CHANNELS-1:0][7:0] group_data [2];
  logic [WORD_CHANNELS-1:0][7:0] step_group;

  assign word_token = word_address[7:3];
  assign word_group = word_address[2:0];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      group_data[a] = maxima[a][report_reads[a] ? report_group : word_group];
    end
  end

  assign step_group = maxima[scale_array][scale_step[STEP_W-1:PART_W]];
  assign scale_data = step_group[UNITS*scale_step[PART_W-1:0] +: UNITS];

  // UPDATE
  logic [WORD_CHANNELS-1:0][7:0] magnitude;
  logic [WORD_CHANNELS-1:0][7:0] current;
  logic [WORD_CHANNELS-1:0][7:0] updated;

  // |-128| is 128, which still fits eight bits
  always_comb begin
    current = group_data[word_array];
    for (int c = 0; c < WORD_CHANNELS; c++) begin
      magnitude[c] = word_data[8*c+7] ? 8'(-word_data[8*c +: 8]) : word_data[8*c +: 8];
      if (word_token == 5'd0 || magnitude[c] > current[c]) begin
        updated[c] = magnitude[c];
      end else begin
        updated[c] = current[c];
      end
    end
  end

  // arrays, one clock gate a group
  for (genvar a = 0; a < 2; a++) begin : g_array
    for (genvar g = 0; g < WORD_GROUPS; g++) begin : g_group
      logic                          group_clock;
      logic [WORD_CHANNELS-1:0][7:0] stored;

      kvq_clock_gate u_gate (
        .clk         (clk),
        .enable      (word_valid && word_array == 1'(a) && word_group == 3'(g)),
        .test_enable (scan_en),
        .gated_clk   (group_clock)
      );

      always_ff @(posedge group_clock) begin
        stored <= updated;
      end

      assign maxima[a][g] = stored;
    end
  end

  // PAGE STATE
  logic [1:0] need_scale;
  logic [1:0] need_report;
  logic       report_finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_scale   <= 2'b00;
      need_report  <= 2'b00;
      final_groups <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (word_valid && word_array == 1'(a) && word_address == 8'd0) begin
          need_scale[a]   <= 1'b1;
          need_report[a]  <= 1'b1;
          final_groups[a] <= 4'd0;
        end else begin
          if (word_valid && word_array == 1'(a) && word_token == 5'(TOKENS - 1)) begin
            final_groups[a] <= {1'b0, word_group} + 4'd1;
          end
          if (scale_done && scale_array == 1'(a)) begin
            need_scale[a] <= 1'b0;
          end
          if (report_finish && report_array == 1'(a)) begin
            need_report[a] <= 1'b0;
          end
        end
      end
    end
  end

  assign array_free    = ~(need_scale | need_report);
  assign scale_pending = need_scale;

  // REPORT
  logic [2:0]                    requests;
  logic [4:0]                    report_word;
  logic                          report_start;
  logic [WORD_CHANNELS-1:0][7:0] report_group_data;
  logic                          report_clock;

  assign report_start      = !report_active && requests != 3'd0 && need_report[report_array] && final_groups[report_array] == 4'(WORD_GROUPS);
  assign report_finish     = report_active && report_word == 5'(REPORT_WORDS - 1);
  assign report_group      = report_word[4:2];
  assign report_group_data = group_data[report_array];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requests      <= 3'd0;
      report_active <= 1'b0;
      report_word   <= 5'd0;
      report_array  <= 1'b0;
      report_reads  <= 2'b00;
      report_valid  <= 1'b0;
    end else begin
      requests <= requests + 3'(report_request) - 3'(report_start);

      // the group select is registered to keep the report state off the update path
      if (report_start) begin
        report_active <= 1'b1;
        report_reads  <= report_array ? 2'b10 : 2'b01;
      end else if (report_finish) begin
        report_active <= 1'b0;
        report_array  <= ~report_array;
        report_reads  <= 2'b00;
      end

      if (report_active) begin
        report_word <= report_word + 5'd1;
      end

      report_valid <= report_active;
    end
  end

  kvq_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (report_active),
    .test_enable (scan_en),
    .gated_clk   (report_clock)
  );

  always_ff @(posedge report_clock) begin
    report_data <= report_group_data[4*report_word[1:0] +: 4];
  end

endmodule

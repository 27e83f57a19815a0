// Scale and step unit: new scales and requantization gains of a page, LANE_CHANNELS / 2 channels a cycle.
module kvq_lane_scale
  import kvq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // old scales from the read bus
  input  logic                                 beat_valid,
  input  logic                                 beat_scale,
  input  logic [RDATA_W-1:0]                   beat_data,

  // page formats
  input  logic                                 format_valid,
  input  logic                                 format,
  output logic                                 format_taken,

  // maxima
  input  logic [1:0]                           maxima_pending,
  input  logic [1:0][3:0]                      maxima_final,   // groups of each array whose maxima are final
  output logic                                 maxima_array,
  output logic [$clog2(CHANNELS*2/LANE_CHANNELS)-1:0] maxima_step,
  input  logic [LANE_CHANNELS/2-1:0][7:0]      maxima_data,
  output logic                                 maxima_done,

  // gains
  input  logic                                 gain_release,
  input  logic                                 gain_taken,
  output logic                                 gain_ready,
  output logic                                 gain_format,
  input  logic [$clog2(GROUPS)-1:0]           gain_group,
  output logic [LANE_CHANNELS-1:0][18:0]       gain
);

  localparam int UNITS          = LANE_CHANNELS / 2;
  localparam int STEPS          = CHANNELS / UNITS;
  localparam int STEP_W         = $clog2(STEPS);
  localparam int PART_W         = $clog2(16 / UNITS);   // maxima words hold sixteen channels

  // OLD SCALES
  // A page's two scale beats are taken straight from the port register. They arrive
  // after its 64 data beats, which need over 200 cycles to stage once the page before
  // is staged, so the step of the page before has long finished with its scales.
  logic                                 old_second;
  logic                                 old_low_valid;
  logic                                 old_high_valid;
  logic [CHANNELS/2-1:0][6:0]           old_low;
  logic [CHANNELS/2-1:0][6:0]           old_high;
  logic [CHANNELS/2-1:0][6:0]           beat_scales;
  logic                                 old_low_clock;
  logic                                 old_high_clock;
  logic                                 old_low_load;
  logic                                 old_high_load;

  assign old_low_load  = beat_valid && beat_scale && !old_second;
  assign old_high_load = beat_valid && beat_scale && old_second;

  always_comb begin
    for (int k = 0; k < CHANNELS / 2; k++) begin
      beat_scales[k] = beat_data[8*k +: 7];
    end
  end

  kvq_clock_gate u_old_low_gate (
    .clk         (clk),
    .enable      (old_low_load),
    .test_enable (scan_en),
    .gated_clk   (old_low_clock)
  );

  kvq_clock_gate u_old_high_gate (
    .clk         (clk),
    .enable      (old_high_load),
    .test_enable (scan_en),
    .gated_clk   (old_high_clock)
  );

  always_ff @(posedge old_low_clock) begin
    old_low <= beat_scales;
  end

  always_ff @(posedge old_high_clock) begin
    old_high <= beat_scales;
  end

  // ISSUE
  // A step's gains are written seven cycles after it issues, and the requantizer reads
  // group g of token 0 g + 1 cycles after it starts, so it may start in the cycle after
  // the last step but one issues.
  logic              active;
  logic [STEP_W-1:0] step;
  logic              array;
  logic       page_format;
  logic       gain_free;
  logic       start;
  logic       group_final;
  logic       scales_present;
  logic       issue;
  logic       finish;

  assign start          = !active && gain_free && format_valid && maxima_pending[array];
  assign group_final    = maxima_final[array] > 4'(step[STEP_W-1:PART_W]);
  assign scales_present = step[STEP_W-1] ? old_high_valid : old_low_valid;

  assign issue  = (active || start) && group_final && scales_present;
  assign finish = issue && step == STEP_W'(STEPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      step           <= '0;
      array          <= 1'b0;
      gain_free      <= 1'b1;
      gain_ready     <= 1'b0;
      old_second     <= 1'b0;
      old_low_valid  <= 1'b0;
      old_high_valid <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
        array  <= ~array;
      end

      if (issue) begin
        step <= step + 1'b1;
      end

      if (start) begin
        gain_free <= 1'b0;
      end else if (gain_release) begin
        gain_free <= 1'b1;
      end

      if (issue && step == STEP_W'(STEPS - 2)) begin
        gain_ready <= 1'b1;
      end else if (gain_taken) begin
        gain_ready <= 1'b0;
      end

      if (beat_valid && beat_scale) begin
        old_second <= ~old_second;
      end

      if (old_low_load) begin
        old_low_valid <= 1'b1;
      end else if (finish) begin
        old_low_valid <= 1'b0;
      end

      if (old_high_load) begin
        old_high_valid <= 1'b1;
      end else if (finish) begin
        old_high_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      page_format <= format;
    end
  end

  assign format_taken = start;
  assign gain_format  = page_format;

  assign maxima_array = array;
  assign maxima_step  = step;
  assign maxima_done  = finish;

  // NEW SCALES AND GAINS
  localparam int LATENCY = 7;

  logic                                 scale_clock;
  logic [LATENCY-1:0]                   valid_delay;
  logic [LATENCY-1:0][STEP_W-1:0]       step_delay;
  logic [CHANNELS-1:0][6:0]             old_all;
  logic [UNITS-1:0][7:0]                amax_0;
  logic [UNITS-1:0][6:0]                old_0;
  logic                                 format_0;
  logic [2:0][UNITS-1:0][6:0]           old_delay;
  logic [UNITS-1:0][7:0]                new_scale;
  logic [UNITS-1:0][18:0]               gain_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[LATENCY-2:0], issue};
    end
    step_delay <= {step_delay[LATENCY-2:0], step};
  end

  kvq_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (active || start || valid_delay[LATENCY-2:0] != '0),
    .test_enable (scan_en),
    .gated_clk   (scale_clock)
  );

  assign old_all = {old_high, old_low};

  always_ff @(posedge scale_clock) begin
    amax_0    <= maxima_data;
    old_0     <= old_all[UNITS*step +: UNITS];
    format_0  <= start ? format : page_format;
    old_delay <= {old_delay[1:0], old_0};
  end

  for (genvar i = 0; i < UNITS; i++) begin : g_unit
    kvq_e4m3_scale u_new_scale (
      .clk       (scale_clock),
      .old_scale ({1'b0, old_0[i]}),
      .amax      (amax_0[i]),
      .fmt       (format_0),
      .new_scale (new_scale[i])
    );

    kvq_lane_gain u_gain (
      .clk       (scale_clock),
      .old_scale (old_delay[2][i]),
      .new_scale (new_scale[i][6:0]),
      .gain      (gain_next[i])
    );
  end

  // GAIN ARRAY, ONE CLOCK GATE A STEP
  logic [UNITS-1:0][18:0] gain_array [STEPS];

  for (genvar h = 0; h < STEPS; h++) begin : g_gain
    logic                   gain_clock;
    logic [UNITS-1:0][18:0] stored;

    kvq_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_delay[LATENCY-1] && step_delay[LATENCY-1] == STEP_W'(h)),
      .test_enable (scan_en),
      .gated_clk   (gain_clock)
    );

    always_ff @(posedge gain_clock) begin
      stored <= gain_next;
    end

    assign gain_array[h] = stored;
  end

  assign gain = {gain_array[{gain_group, 1'b1}], gain_array[{gain_group, 1'b0}]};

endmodule

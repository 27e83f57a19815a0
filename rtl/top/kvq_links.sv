// Partition links of the bus channel: the read bus's halfway stage and the merged maxima stream.
module kvq_links
  import kvq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // read bus and page formats from the AXI strip
  input  logic                           east_valid,
  input  logic [LANES-1:0]               east_lane_valid,
  input  logic [1:0]                     east_lane,
  input  logic                           east_scale,
  input  logic                           east_error,
  input  logic [RDATA_W-1:0]             east_data,
  input  logic [LANES-1:0]               east_lj_valid,
  input  logic [LANES-1:0]               east_lj_fmt,

  // halfway stage to the partitions
  output logic                           rb_valid,
  output logic [LANES-1:0]               rb_lane_valid,
  output logic [1:0]                     rb_lane,
  output logic                           rb_scale,
  output logic                           rb_error,
  output logic [RDATA_W-1:0]             rb_data,
  output logic [LANES-1:0]               lj_valid,
  output logic [LANES-1:0]               lj_fmt,

  // maxima from the lanes to control
  input  logic [LANES-1:0]               lane_mx_valid,
  input  logic [LANES-1:0][MAXIMA_W-1:0] lane_mx_data,
  output logic                           mx_valid,
  output logic [MAXIMA_W-1:0]            mx_data
);

  // HALFWAY STAGE
  // Placed midway along the bus channel, between lanes 1 and 2, so that no leg of the 512-bit bus is
  // longer than about 200 um. The page formats take the same stage, so they keep ahead of the beats.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_valid      <= 1'b0;
      rb_lane_valid <= '0;
      lj_valid      <= '0;
    end else begin
      rb_valid      <= east_valid;
      rb_lane_valid <= east_lane_valid;
      lj_valid      <= east_lj_valid;
    end
  end

  // The stage holds the data inverted. The kit's flip-flops have only an inverting output, so this takes
  // the inverter off each of the 512 bits both before and after the stage.
  logic [RDATA_W-1:0] rb_data_n;

  always_ff @(posedge clk) begin
    rb_lane   <= east_lane;
    rb_scale  <= east_scale;
    rb_error  <= east_error;
    rb_data_n <= ~east_data;
    lj_fmt    <= east_lj_fmt;
  end

  assign rb_data = ~rb_data_n;

  // MAXIMA MERGE
  // Control asks one lane at a time, so the streams are ORed, each masked by its own valid.
  logic                mx_any;
  logic [MAXIMA_W-1:0] mx_merged;

  always_comb begin
    mx_any    = 1'b0;
    mx_merged = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      mx_any    = mx_any | lane_mx_valid[lane];
      mx_merged = mx_merged | (lane_mx_data[lane] & {MAXIMA_W{lane_mx_valid[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mx_valid <= 1'b0;
    end else begin
      mx_valid <= mx_any;
    end
  end

  always_ff @(posedge clk) begin
    mx_data <= mx_merged;
  end

endmodule

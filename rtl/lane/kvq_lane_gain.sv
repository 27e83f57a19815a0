// Requantization gain of one channel, round(2^16 * old / new), three cycles after the scales.
module kvq_lane_gain (
  input  logic        clk,
  input  logic [6:0]  old_scale,
  input  logic [6:0]  new_scale,
  output logic [18:0] gain
);

  localparam logic [18:0] GAIN_MAX = 19'h7ffff;

  // With new = 2^a * odd, the gain is round(old_significand * 2^(k - 1) / odd) for
  // k = 17 + old exponent - new exponent - a, which runs from 0 to 31. With
  // reciprocal = ceil(2^27 / odd), floor(old_significand * 2^k / odd) is exactly
  // (old_significand * reciprocal) >> (27 - k) for k up to 23 wherever the gain does
  // not saturate, and the gain is that quotient plus one, halved. Where it saturates,
  // the shifted product is at least as large and saturates too.

  // STAGE 1: DECODE
  logic [3:0] old_significand;
  logic [3:0] old_exponent;
  logic [3:0] new_significand;
  logic [3:0] new_exponent;
  logic [1:0] new_trailing_zeros;
  logic [5:0] ratio_exponent;

  logic [3:0] significand_1;
  logic [2:0] odd_index_1;
  logic [4:0] shift_1;
  logic       saturate_1;
  logic       zero_1;

  always_comb begin
    old_significand = old_scale[2:0] == 3'd7 && old_scale[6:3] == 4'd15 ? 4'd14 : {old_scale[6:3] != 4'd0, old_scale[2:0]};
    old_exponent    = old_scale[6:3] == 4'd0 ? 4'd1 : old_scale[6:3];
    new_significand = {new_scale[6:3] != 4'd0, new_scale[2:0]};
    new_exponent    = new_scale[6:3] == 4'd0 ? 4'd1 : new_scale[6:3];

    if (new_significand[0]) begin
      new_trailing_zeros = 2'd0;
    end else if (new_significand[1]) begin
      new_trailing_zeros = 2'd1;
    end else if (new_significand[2]) begin
      new_trailing_zeros = 2'd2;
    end else begin
      new_trailing_zeros = 2'd3;
    end

    ratio_exponent = 6'd17 + 6'(old_exponent) - 6'(new_exponent) - 6'(new_trailing_zeros);
  end

  always_ff @(posedge clk) begin
    significand_1 <= old_significand;
    odd_index_1   <= 3'(new_significand >> (new_trailing_zeros + 2'd1));
    shift_1       <= 5'd27 - ratio_exponent[4:0];
    saturate_1    <= ratio_exponent >= 6'd24;
    zero_1        <= new_significand == 4'd0 || old_significand == 4'd0;
  end

  // STAGE 2: MULTIPLY BY THE RECIPROCAL
  logic [27:0] reciprocal;

  logic [31:0] product_2;
  logic [4:0]  shift_2;
  logic        saturate_2;
  logic        zero_2;

  always_comb begin
    case (odd_index_1)
      3'd0:    reciprocal = 28'd134217728;    // 1
      3'd1:    reciprocal = 28'd44739243;     // 3
      3'd2:    reciprocal = 28'd26843546;     // 5
      3'd3:    reciprocal = 28'd19173962;     // 7
      3'd4:    reciprocal = 28'd14913081;     // 9
      3'd5:    reciprocal = 28'd12201612;     // 11
      3'd6:    reciprocal = 28'd10324441;     // 13
      default: reciprocal = 28'd8947849;      // 15
    endcase
  end

  always_ff @(posedge clk) begin
    product_2  <= 32'(significand_1) * 32'(reciprocal);
    shift_2    <= shift_1;
    saturate_2 <= saturate_1;
    zero_2     <= zero_1;
  end

  // STAGE 3: ALIGN, ROUND AND SATURATE
  // The gain is registered here because the gain array loads it into every step's entry.
  logic [31:0] quotient;
  logic [19:0] rounded;

  assign quotient = product_2 >> shift_2;
  assign rounded  = {1'b0, quotient[19:1]} + 20'(quotient[0]);

  always_ff @(posedge clk) begin
    if (zero_2) begin
      gain <= 19'd0;
    end else if (saturate_2 || quotient[31:20] != 12'd0 || rounded[19]) begin
      gain <= GAIN_MAX;
    end else begin
      gain <= rounded[18:0];
    end
  end

endmodule

// New E4M3 scale of one channel from its old scale and absolute maximum, three cycles after the inputs.
module kvq_e4m3_scale (
  input  logic       clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] old_scale,   // bit 7 is ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0] amax,
  input  logic       fmt,
  output logic [7:0] new_scale
);

  // floor(p * 256 / 7) is (p * ceil(2^22 / 7)) >> 14 for every p below 3277
  localparam logic [19:0] DIVIDE_BY_7 = 20'd599187;

  // STAGE A: DECODE AND PRODUCT
  logic [3:0]  old_exponent;
  logic [2:0]  old_mantissa;
  logic [3:0]  old_significand;
  logic [3:0]  old_exponent_floor;

  logic [10:0] product_a;
  logic [3:0]  exponent_a;      // max(e, 1), so the value is product * 2^(exponent - 10)
  logic        fmt_a;

  always_comb begin
    old_exponent = old_scale[6:3];
    old_mantissa = old_scale[2:0];

    // exponent 15 with mantissa 7 reads as 448
    if (old_exponent == 4'd15 && old_mantissa == 3'd7) begin
      old_mantissa = 3'd6;
    end

    if (old_exponent == 4'd0) begin
      old_significand    = {1'b0, old_mantissa};
      old_exponent_floor = 4'd1;
    end else begin
      old_significand    = {1'b1, old_mantissa};
      old_exponent_floor = old_exponent;
    end
  end

  always_ff @(posedge clk) begin
    product_a  <= 11'(11'(old_significand) * 11'(amax));
    exponent_a <= old_exponent_floor;
    fmt_a      <= fmt;
  end

  // STAGE B: DIVIDE BY QMAX AND NORMALIZE
  // The quotient carries one extra bit at the bottom that is set when the division by 7 left a
  // remainder. The remainder equals the quotient modulo 8 because p * 256 is a multiple of 8.
  logic [16:0] quotient_by_7;
  logic [18:0] quotient;
  logic [19:0] quotient_jammed;
  logic [3:0]  product_lead;
  logic        product_top_three;
  logic [4:0]  quotient_lead;
  logic        normal;
  logic [3:0]  guard_position;
  logic [4:0]  exponent_field;

  logic [19:0] quotient_b;
  logic [3:0]  guard_position_b;
  logic [4:0]  exponent_field_b;
  logic        zero_b;

  always_comb begin
    quotient_by_7 = 17'((31'(product_a) * 31'(DIVIDE_BY_7)) >> 14);

    if (fmt_a) begin
      quotient = {product_a, 8'd0};
    end else begin
      quotient = {2'b00, quotient_by_7};
    end
    quotient_jammed = {quotient, |quotient[2:0]};

    // leading one of the product
    product_lead = 4'd0;
    for (int i = 1; i < 11; i++) begin
      if (product_a[i]) begin
        product_lead = 4'(i);
      end
    end

    // a product of at least 1.75 * 2^lead divides by 7 to one more leading bit
    product_top_three = 1'b0;
    for (int i = 2; i < 11; i++) begin
      if (product_a[i]) begin
        product_top_three = product_a[i - 1] & product_a[i - 2];
      end
    end

    // leading one of the jammed quotient
    if (fmt_a) begin
      quotient_lead = 5'(product_lead) + 5'd9;
    end else begin
      quotient_lead = 5'(product_lead) + 5'd6 + 5'(product_top_three);
    end

    // subnormal results keep the fixed quantum 2^-9
    normal = (6'(quotient_lead) + 6'(exponent_a)) >= 6'd13;
    if (normal) begin
      guard_position = 4'(quotient_lead - 5'd4);
      exponent_field = quotient_lead + 5'(exponent_a) - 5'd12;
    end else begin
      guard_position = 4'd9 - exponent_a;
      exponent_field = 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    quotient_b       <= quotient_jammed;
    guard_position_b <= guard_position;
    exponent_field_b <= exponent_field;
    zero_b           <= (product_a == 11'd0);
  end

  // STAGE C: ROUND TO NEAREST EVEN AND SATURATE
  logic [3:0]  aligned;
  logic [19:0] sticky_mask;
  logic [2:0]  mantissa;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [7:0]  truncated;
  logic [7:0]  incremented;
  logic        truncated_saturates;
  logic        incremented_saturates;
  logic [7:0]  result;

  always_comb begin
    aligned     = 4'(quotient_b >> guard_position_b);
    sticky_mask = (20'd1 << guard_position_b) - 20'd1;

    guard    = aligned[0];
    mantissa = aligned[3:1];
    sticky   = |(quotient_b & sticky_mask);
    round_up = guard & (sticky | mantissa[0]);

    // the mantissa carry moves into the exponent field, also from subnormal to normal
    truncated   = {exponent_field_b, mantissa};
    incremented = truncated + 8'd1;

    truncated_saturates   = exponent_field_b[4] | (exponent_field_b[3:0] == 4'd15 && mantissa == 3'd7);
    incremented_saturates = exponent_field_b[4] | (exponent_field_b[3:0] == 4'd15 && mantissa[2:1] == 2'b11);

    if (zero_b) begin
      result = 8'h00;
    end else if (round_up) begin
      result = incremented_saturates ? 8'h7e : incremented;
    end else begin
      result = truncated_saturates ? 8'h7e : truncated;
    end
  end

  always_ff @(posedge clk) begin
    new_scale <= result;
  end

endmodule

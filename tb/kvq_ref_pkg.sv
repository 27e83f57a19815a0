// Reference arithmetic of the requantizer, bit for bit.
package kvq_ref_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned SCALE_MAX_UNITS = 448 * 512;   // 448 in units of 2^-9
  localparam int unsigned RECIPROCAL_MAX  = (1 << 19) - 1;
  localparam int unsigned TOKENS          = 32;
  localparam int unsigned CHANNELS        = 128;

  typedef byte signed  page_data_t  [TOKENS][CHANNELS];
  typedef byte signed  codes_t      [TOKENS][CHANNELS];
  typedef logic [7:0]  scales_t     [CHANNELS];

  // E4M3 SCALES
  // Values are integers in units of 2^-9, the smallest subnormal.
  function automatic int unsigned e4m3_units(logic [7:0] code);
    int unsigned exponent;
    int unsigned mantissa;
    exponent = int'(code[6:3]);
    mantissa = int'(code[2:0]);
    if (exponent == 15 && mantissa == 7) return SCALE_MAX_UNITS;
    if (exponent == 0) return mantissa;
    return (8 + mantissa) << (exponent - 1);
  endfunction

  function automatic logic [7:0] new_scale(logic [7:0] old_code, int unsigned amax, bit int2);
    longint unsigned numerator;
    longint unsigned denominator;
    longint unsigned below;
    longint unsigned above;
    int unsigned     low;

    numerator   = longint'(e4m3_units(old_code)) * amax;
    denominator = int2 ? 1 : 7;
    if (numerator >= longint'(SCALE_MAX_UNITS) * denominator) return 8'h7E;

    low = 0;
    for (int unsigned code = 1; code <= 8'h7E; code++) begin
      if (longint'(e4m3_units(8'(code))) * denominator <= numerator) low = code;
    end
    below = numerator - longint'(e4m3_units(8'(low))) * denominator;
    above = longint'(e4m3_units(8'(low + 1))) * denominator - numerator;
    if (below < above) return 8'(low);
    if (above < below) return 8'(low + 1);
    return (low % 2 == 0) ? 8'(low) : 8'(low + 1);
  endfunction

  function automatic int unsigned reciprocal(logic [7:0] old_code, logic [7:0] new_code);
    longint unsigned old_units;
    longint unsigned new_units;
    longint unsigned value;
    new_units = e4m3_units(new_code);
    if (new_units == 0) return 0;
    old_units = e4m3_units(old_code);
    value = ((old_units << 17) + new_units) / (2 * new_units);
    return (value > RECIPROCAL_MAX) ? RECIPROCAL_MAX : int'(value);
  endfunction

  // REQUANTIZATION
  function automatic void requantize(input page_data_t data, input scales_t old_scales, input bit int2,
                                     input bit halve_int2_residual,
                                     output codes_t codes, output scales_t new_scales);
    int qmax;
    qmax = int2 ? 1 : 7;
    for (int c = 0; c < CHANNELS; c++) begin
      int unsigned amax;
      int unsigned step_inverse;
      int          residual;
      amax = 0;
      for (int t = 0; t < TOKENS; t++) begin
        int magnitude;
        magnitude = (data[t][c] < 0) ? -int'(data[t][c]) : int'(data[t][c]);
        if (magnitude > amax) amax = magnitude;
      end
      new_scales[c] = new_scale(old_scales[c], amax, int2);
      step_inverse  = reciprocal(old_scales[c], new_scales[c]);

      residual = 0;
      for (int t = 0; t < TOKENS; t++) begin
        longint product;
        int     u;
        int     carried;
        int     v;
        int     code;
        product = longint'(data[t][c]) * longint'(step_inverse) + 256;
        u       = int'(product >>> 9);
        carried = (t == 0) ? 0 : ((int2 && halve_int2_residual) ? (residual >>> 1) : residual);
        v       = u + carried;
        code    = (v + 64) >>> 7;
        if (code > qmax) code = qmax;
        if (code < -qmax) code = -qmax;
        residual = v - 128 * code;
        if (residual > 63) residual = 63;
        if (residual < -64) residual = -64;
        codes[t][c] = byte'(code);
      end
    end
  endfunction

  // PACKING
  // Element i = 128 t + c sits at bits [4i+3:4i] (INT4) or [2i+1:2i] (INT2) of the page.
  function automatic logic [7:0] packed_byte(input codes_t codes, input bit int2, input int index);
    logic [7:0] value;
    value = '0;
    if (int2) begin
      for (int k = 0; k < 4; k++) begin
        int element;
        element = 4 * index + k;
        value[2 * k +: 2] = 2'(codes[element / CHANNELS][element % CHANNELS]);
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        int element;
        element = 2 * index + k;
        value[4 * k +: 4] = 4'(codes[element / CHANNELS][element % CHANNELS]);
      end
    end
    return value;
  endfunction

  function automatic int signed unpacked_code(input logic [7:0] value, input bit int2, input int element);
    if (int2) return int'($signed(value[2 * (element % 4) +: 2]));
    return int'($signed(value[4 * (element % 2) +: 4]));
  endfunction

  function automatic int data_bytes(input bit int2);
    return int2 ? 1024 : 2048;
  endfunction

  // RECONSTRUCTION
  // A channel whose codes never reach the format's limit carries its error only in the residual, so the
  // decoded sum stays within 84/128 of a step of the input sum. Channels with a zero or clamped reciprocal
  // are skipped because their step is not the written scale.
  function automatic bit reconstruction_ok(input page_data_t data, input codes_t codes, input logic [7:0] old_code,
                                           input logic [7:0] new_code, input bit int2, input int channel);
    int    qmax;
    real   input_sum;
    real   decoded_sum;
    real   old_value;
    real   new_value;
    int unsigned step_inverse;
    qmax = int2 ? 1 : 7;
    step_inverse = reciprocal(old_code, new_code);
    if (step_inverse == 0 || step_inverse == RECIPROCAL_MAX) return 1'b1;
    old_value = real'(e4m3_units(old_code)) / 512.0;
    new_value = real'(e4m3_units(new_code)) / 512.0;
    input_sum = 0.0;
    decoded_sum = 0.0;
    for (int t = 0; t < TOKENS; t++) begin
      if (codes[t][channel] >= qmax || codes[t][channel] <= -qmax) return 1'b1;
      input_sum   += real'(data[t][channel]) * old_value;
      decoded_sum += real'(codes[t][channel]) * new_value;
    end
    return (input_sum - decoded_sum <= new_value * 84.0 / 128.0 + 1.0e-9) &&
           (decoded_sum - input_sum <= new_value * 84.0 / 128.0 + 1.0e-9);
  endfunction

endpackage

package lbr_ref_pkg;

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC00000;

  // wide enough for two significands aligned 253 places apart
  localparam int WIDE = 288;
  typedef logic [WIDE-1:0] wide_t;

  // operand classes
  function automatic bit is_nan(input logic [31:0] v);
    return v[30:23] == 8'hFF && v[22:0] != 23'd0;
  endfunction

  function automatic bit is_inf(input logic [31:0] v);
    return v[30:23] == 8'hFF && v[22:0] == 23'd0;
  endfunction

  // denormals count as zero of the same sign
  function automatic bit is_zero(input logic [31:0] v);
    return v[30:23] == 8'h00;
  endfunction

  function automatic logic [23:0] significand(input logic [31:0] v);
    return {1'b1, v[22:0]};
  endfunction

  function automatic int exponent(input logic [31:0] v);
    return int'({24'd0, v[30:23]}) - 127;
  endfunction

  function automatic logic [31:0] infinity(input logic sign);
    return {sign, 8'hFF, 23'd0};
  endfunction

  // round magnitude * 2**scale to 24 bits, then flush or overflow
  function automatic logic [31:0] round_pack(input logic sign, input wide_t magnitude, input int scale);
    int top;
    int shift;
    int result_exponent;
    wide_t kept;
    wide_t rest;
    wide_t half;
    logic [24:0] mantissa;

    top = WIDE - 1;
    while (top > 0 && !magnitude[top])
      top--;
    result_exponent = top + scale;

    if (top <= 23) begin
      kept = magnitude << (23 - top);
      mantissa = kept[24:0];
    end else begin
      shift = top - 23;
      kept = magnitude >> shift;
      rest = magnitude & ((wide_t'(1) << shift) - wide_t'(1));
      half = wide_t'(1) << (shift - 1);
      mantissa = kept[24:0];
      if (rest > half || (rest == half && kept[0]))
        mantissa = mantissa + 25'd1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        result_exponent = result_exponent + 1;
      end
    end

    if (result_exponent < -126)
      return {sign, 31'd0};
    if (result_exponent > 127)
      return infinity(sign);
    return {sign, 8'(result_exponent + 127), mantissa[22:0]};
  endfunction

  function automatic logic [31:0] fp_mul(input logic [31:0] a, input logic [31:0] b);
    logic sign;
    logic [47:0] product;

    sign = a[31] ^ b[31];
    if (is_nan(a) || is_nan(b))
      return CANONICAL_NAN;
    if ((is_inf(a) && is_zero(b)) || (is_zero(a) && is_inf(b)))
      return CANONICAL_NAN;
    if (is_inf(a) || is_inf(b))
      return infinity(sign);
    if (is_zero(a) || is_zero(b))
      return {sign, 31'd0};

    product = 48'(significand(a)) * 48'(significand(b));
    return round_pack(sign, wide_t'(product), exponent(a) + exponent(b) - 46);
  endfunction

  function automatic logic [31:0] fp_add(input logic [31:0] a, input logic [31:0] b);
    int low;
    wide_t aligned_a;
    wide_t aligned_b;
    wide_t magnitude;
    logic sign;

    if (is_nan(a) || is_nan(b))
      return CANONICAL_NAN;
    if (is_inf(a) && is_inf(b))
      return (a[31] == b[31]) ? infinity(a[31]) : CANONICAL_NAN;
    if (is_inf(a))
      return infinity(a[31]);
    if (is_inf(b))
      return infinity(b[31]);
    if (is_zero(a) && is_zero(b))
      return {a[31] & b[31], 31'd0};
    if (is_zero(a))
      return b;
    if (is_zero(b))
      return a;

    // exact sum on a common exponent
    low = (exponent(a) < exponent(b)) ? exponent(a) : exponent(b);
    aligned_a = wide_t'(significand(a)) << (exponent(a) - low);
    aligned_b = wide_t'(significand(b)) << (exponent(b) - low);
    if (a[31] == b[31]) begin
      magnitude = aligned_a + aligned_b;
      sign = a[31];
    end else if (aligned_a > aligned_b) begin
      magnitude = aligned_a - aligned_b;
      sign = a[31];
    end else if (aligned_b > aligned_a) begin
      magnitude = aligned_b - aligned_a;
      sign = b[31];
    end else begin
      return 32'd0;
    end

    return round_pack(sign, magnitude, low - 23);
  endfunction

  // signed 16.8 with ties to even and saturation
  function automatic logic [23:0] snap(input logic [31:0] v);
    int shift;
    logic [31:0] magnitude;
    logic [31:0] rest;
    logic [31:0] half;

    if (is_nan(v) || is_zero(v))
      return 24'd0;
    if (is_inf(v))
      return v[31] ? 24'h800000 : 24'h7FFFFF;

    // |v| * 256 = significand * 2**(exponent - 15)
    shift = 15 - exponent(v);
    if (shift <= 0)
      return v[31] ? 24'h800000 : 24'h7FFFFF;
    if (shift > 25)
      return 24'd0;

    magnitude = 32'(significand(v)) >> shift;
    rest = 32'(significand(v)) & ((32'd1 << shift) - 32'd1);
    half = 32'd1 << (shift - 1);
    if (rest > half || (rest == half && magnitude[0]))
      magnitude = magnitude + 32'd1;

    if (!v[31])
      return (magnitude > 32'h7FFFFF) ? 24'h7FFFFF : magnitude[23:0];
    return 24'(-magnitude);
  endfunction

  // state after reset: identity transform, scissor open
  function automatic logic [255:0] reset_state();
    return {32'h7FFF8000, 32'h7FFF8000, 32'd0, 32'd0, 32'd0, 32'h3F800000, 32'h3F800000, 32'h3F800000};
  endfunction

  // AHB offset of word w of global layer n
  function automatic logic [11:0] state_address(input int layer, input int word);
    return 12'(32'h400 + 32'h100 * (layer % 4) + 32'h40 + 32'h20 * (layer / 4) + 4 * word);
  endfunction

  function automatic bit transform(input logic [431:0] body, input logic [255:0] state, output logic [383:0] record);
    logic [31:0] scale_x;
    logic [31:0] scale_y;
    logic [31:0] scale_z;
    logic [31:0] offset_x;
    logic [31:0] offset_y;
    logic [31:0] offset_z;
    logic [23:0] x;
    logic [23:0] y;
    logic [31:0] z;
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    int clip_x_min;
    int clip_x_max;
    int clip_y_min;
    int clip_y_max;

    scale_x = state[0 +: 32];
    scale_y = state[32 +: 32];
    scale_z = state[64 +: 32];
    offset_x = state[96 +: 32];
    offset_y = state[128 +: 32];
    offset_z = state[160 +: 32];
    clip_x_min = int'($signed(state[192 +: 16]));
    clip_x_max = int'($signed(state[208 +: 16]));
    clip_y_min = int'($signed(state[224 +: 16]));
    clip_y_max = int'($signed(state[240 +: 16]));

    // per vertex
    for (int i = 0; i < 3; i++) begin
      x = snap(fp_add(fp_mul(body[128*i +: 32], scale_x), offset_x));
      y = snap(fp_add(fp_mul(body[128*i+32 +: 32], scale_y), offset_y));
      z = fp_add(fp_mul(body[128*i+64 +: 32], scale_z), offset_z);
      record[112*i +: 24] = x;
      record[112*i+24 +: 24] = y;
      record[112*i+48 +: 32] = z;
      record[112*i+80 +: 32] = body[128*i+96 +: 32];

      if (i == 0 || int'($signed(x)) < x_min)
        x_min = int'($signed(x));
      if (i == 0 || int'($signed(x)) > x_max)
        x_max = int'($signed(x));
      if (i == 0 || int'($signed(y)) < y_min)
        y_min = int'($signed(y));
      if (i == 0 || int'($signed(y)) > y_max)
        y_max = int'($signed(y));
    end

    record[367:336] = body[415:384];
    record[383:368] = body[431:416];

    // scissor, both edges inclusive
    if (x_max < clip_x_min * 256 || x_min > clip_x_max * 256 + 255)
      return 1'b0;
    if (y_max < clip_y_min * 256 || y_min > clip_y_max * 256 + 255)
      return 1'b0;
    return 1'b1;
  endfunction

endpackage

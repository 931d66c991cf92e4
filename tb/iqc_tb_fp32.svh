// =============================================================================
// iqc_tb_fp32.svh : bit-true FP32 reference of the fit
// =============================================================================

  // ===========================================================================
  // Arithmetic
  // ===========================================================================
  // Zero and subnormal inputs read as +0 and an exponent field of 255 as an
  // ordinary exponent. A result below the normal range after rounding is +0,
  // one past it is infinity of its sign, and an exact zero is +0.
  //
  // The arithmetic is kept out of line and the loops of the fit rolled.
  // Inlined at each call, the reference made the bench's generated code
  // four times larger.
  typedef logic [255:0] fp_wide_t;

  function automatic logic [31:0] fp_round(bit sign, fp_wide_t magnitude, int scale);
    /*verilator no_inline_task*/
    int          top = -1;
    int          shift;
    int          exponent;
    logic [24:0] mantissa;
    bit          guard;
    bit          sticky;

    for (int b = 255; b >= 0; b--)
      if (magnitude[b]) begin
        top = b;
        break;
      end
    if (top < 0) return 32'd0;

    if (top > 23) begin
      shift    = top - 23;
      mantissa = 25'(magnitude >> shift);
      guard    = magnitude[shift - 1];
      sticky   = (shift > 1) && ((magnitude & ((fp_wide_t'(1) << (shift - 1)) - 1)) != 0);
      if (guard && (sticky || mantissa[0])) mantissa++;
    end else begin
      mantissa = 25'(magnitude << (23 - top));
    end
    exponent = scale + top + 127;
    if (mantissa[24]) begin
      mantissa = mantissa >> 1;
      exponent++;
    end

    if (exponent <= 0) return 32'd0;
    if (exponent >= 255) return {sign, 8'hff, 23'd0};
    return {sign, 8'(exponent), mantissa[22:0]};
  endfunction

  // Value is mantissa * 2^scale
  function automatic void fp_unpack(logic [31:0] value, output fp_wide_t mantissa, output int scale);
    /*verilator no_inline_task*/
    mantissa = (value[30:23] == 8'd0) ? '0 : fp_wide_t'({1'b1, value[22:0]});
    scale    = int'(value[30:23]) - 150;
  endfunction

  // a * b + c with one rounding
  function automatic logic [31:0] fp_fma(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    /*verilator no_inline_task*/
    fp_wide_t a_mant, b_mant, c_mant;
    fp_wide_t product, addend, larger, smaller;
    int       a_scale, b_scale, c_scale;
    int       product_scale, larger_scale, smaller_scale, gap;
    bit       product_sign, larger_sign, smaller_sign;

    fp_unpack(a, a_mant, a_scale);
    fp_unpack(b, b_mant, b_scale);
    fp_unpack(c, c_mant, c_scale);
    product       = a_mant * b_mant;
    product_scale = a_scale + b_scale;
    product_sign  = a[31] ^ b[31];
    addend        = c_mant;

    if (product == 0) return fp_round(c[31], addend, c_scale);
    if (addend == 0) return fp_round(product_sign, product, product_scale);

    if (product_scale >= c_scale) begin
      larger  = product;  larger_scale  = product_scale;  larger_sign  = product_sign;
      smaller = addend;   smaller_scale = c_scale;        smaller_sign = c[31];
    end else begin
      larger  = addend;   larger_scale  = c_scale;        larger_sign  = c[31];
      smaller = product;  smaller_scale = product_scale;  smaller_sign = product_sign;
    end

    // Alignment
    // An addend more than 100 places below the other is replaced by a single
    // bit 102 places down. Both lie far below the rounding point and neither
    // can make a tie, so the rounded result is the same.
    gap = larger_scale - smaller_scale;
    if (gap > 100) begin
      larger        = larger << 102;
      smaller       = 1;
      smaller_scale = larger_scale - 102;
    end else begin
      larger = larger << gap;
    end

    if (larger_sign == smaller_sign) return fp_round(larger_sign, larger + smaller, smaller_scale);
    if (larger > smaller) return fp_round(larger_sign, larger - smaller, smaller_scale);
    return fp_round(smaller_sign, smaller - larger, smaller_scale);
  endfunction

  // Signed 48-bit integer
  function automatic logic [31:0] fp_from_int(longint value);
    /*verilator no_inline_task*/
    fp_wide_t magnitude = fp_wide_t'((value < 0) ? -value : value);
    return fp_round(value < 0, magnitude, 0);
  endfunction

  // round(x * 2^scale) to a signed 16-bit word, ties towards +infinity
  function automatic bit fp_to_fixed(logic [31:0] value, int scale, output logic [15:0] fixed);
    /*verilator no_inline_task*/
    longint mantissa;
    longint rounded;
    int     shift;

    fixed = '0;
    if (value[30:23] == 8'd0) return 1'b1;
    mantissa = longint'({1'b1, value[22:0]});
    shift    = 150 - int'(value[30:23]) - scale;
    if (shift <= 0) return 1'b0;
    if (shift > 40) begin
      rounded = 0;
    end else if (value[31]) begin
      rounded = ((longint'(1) << (shift - 1)) - mantissa) >>> shift;
    end else begin
      rounded = (mantissa + (longint'(1) << (shift - 1))) >>> shift;
    end
    fixed = 16'(rounded);
    return rounded >= -32768 && rounded <= 32767;
  endfunction

  // ===========================================================================
  // Seeds
  // ===========================================================================
  // Eight-bit fraction of 2/m or 2/sqrt(m), m the midpoint of the interval
  // the top five fraction bits select (doubled for an odd power of two)
  function automatic logic [31:0] fp_seed(logic [31:0] value, bit square_root);
    /*verilator no_inline_task*/
    int  exponent = int'(value[30:23]);
    int  slot     = int'(value[22:18]);
    real midpoint;
    int  fraction;
    int  seed_exponent;

    midpoint = real'(65 + 2 * slot) / 64.0;
    if (square_root) begin
      if (exponent % 2 == 0) midpoint = 2.0 * midpoint;
      fraction      = int'($floor(256.0 * (2.0 / $sqrt(midpoint) - 1.0) + 0.5));
      seed_exponent = (exponent % 2 == 0) ? 190 - exponent / 2 : 189 - exponent / 2;
    end else begin
      fraction      = int'($floor(256.0 * (2.0 / midpoint - 1.0) + 0.5));
      seed_exponent = 253 - exponent;
    end
    if (fraction > 255) fraction = 255;
    return {1'b0, 8'(seed_exponent), 8'(fraction), 15'd0};
  endfunction

  localparam logic [31:0] FP_ONE       = 32'h3f80_0000;
  localparam logic [31:0] FP_ONE_HALF  = 32'h3fc0_0000;
  localparam logic [31:0] FP_TWO       = 32'h4000_0000;
  localparam logic [31:0] FP_MINUS_TWO = 32'hc000_0000;
  localparam logic [31:0] FP_EPSILON   = 32'h3580_0000;

  function automatic logic [31:0] fp_negate(logic [31:0] value);
    /*verilator no_inline_task*/
    return {~value[31], value[30:0]};
  endfunction

  function automatic logic [31:0] fp_negate_half(logic [31:0] value);
    /*verilator no_inline_task*/
    if (value[30:23] <= 8'd1) return 32'd0;
    return {~value[31], value[30:23] - 8'd1, value[22:0]};
  endfunction

  // Seed, then two Newton-Raphson steps of t = d y, u = 1.5 - (t/2) y, y = y u
  function automatic logic [31:0] fp_inverse_root(logic [31:0] value);
    /*verilator no_inline_task*/
    logic [31:0] y = fp_fma(fp_seed(value, 1'b1), FP_ONE, 32'd0);
    logic [31:0] t, u;
    for (int step = 0; step < 2; step++) begin
      t = fp_fma(value, y, 32'd0);
      u = fp_fma(fp_negate_half(t), y, FP_ONE_HALF);
      y = fp_fma(y, u, 32'd0);
    end
    return y;
  endfunction

  // ===========================================================================
  // Fit
  // ===========================================================================
  // Returns 0 on success, else 1 count, 2 saturated term, 3 pivot, 4 P not
  // positive, 5 range, as fit_double does.
  function automatic int fit_fp32(input longint sums [4][16], input int counts [16],
                                  input int threshold, output coef_set_t set);
    logic [31:0] r_ii [15];
    logic [31:0] r_iq [8];
    logic [31:0] r_qi [8];
    logic [31:0] r_qq0;
    logic [31:0] count_fp [16];
    logic [31:0] inverse [16];
    logic [31:0] error;
    logic [31:0] lower [9][8];
    logic [31:0] column [9];
    logic [31:0] reference;
    logic [31:0] inverse_pivot [8];
    logic [31:0] c [8];
    logic [31:0] w [8];
    logic [31:0] power;
    logic [31:0] scale;
    logic [31:0] load;
    logic [15:0] fixed;
    int          limit = (threshold < 1) ? 1 : threshold;
    int          used = (14 * windows) / 16 + 1;
    int          smallest_exponent = 255;
    int          halves;
    int          shift;
    int          status = 0;

    set = '0;

    // Counts and saturation
    for (int k = 0; k < 15; k++)
      if (counts[(k * windows) / 16] < limit) return 1;
    for (int k = 0; k < 15; k++)
      if (sums[0][k] == SUM_MAX || sums[0][k] == SUM_MIN) return 2;
    for (int k = 0; k < 8; k++)
      if (sums[2][k] == SUM_MAX || sums[2][k] == SUM_MIN ||
          sums[3][k] == SUM_MAX || sums[3][k] == SUM_MIN) return 2;
    if (sums[1][0] == SUM_MAX || sums[1][0] == SUM_MIN) return 2;

    // Reciprocals of the counts
    for (int v = 0; v < used; v++) begin /*verilator unroll_disable*/
      count_fp[v] = fp_from_int(longint'(counts[v]));
      if (int'(count_fp[v][30:23]) < smallest_exponent) smallest_exponent = int'(count_fp[v][30:23]);
      inverse[v] = fp_fma(fp_seed(count_fp[v], 1'b0), FP_ONE, 32'd0);
      for (int step = 0; step < 2; step++) begin
        error      = fp_fma(fp_negate(count_fp[v]), inverse[v], FP_TWO);
        inverse[v] = fp_fma(inverse[v], error, 32'd0);
      end
    end

    // Normalized terms
    for (int k = 0; k < 15; k++) begin /*verilator unroll_disable*/
      r_ii[k] = fp_fma(fp_from_int(sums[0][k]), inverse[(k * windows) / 16], 32'd0);
    end
    for (int k = 0; k < 8; k++) begin /*verilator unroll_disable*/
      r_iq[k] = fp_fma(fp_from_int(sums[2][k]), inverse[(k * windows) / 16], 32'd0);
      r_qi[k] = fp_fma(fp_from_int(sums[3][k]), inverse[(k * windows) / 16], 32'd0);
    end
    r_qq0 = fp_fma(fp_from_int(sums[1][0]), inverse[0], 32'd0);

    // Diagonal load factor 1 + 2^-s, or 2 when s is 0
    halves = (smallest_exponent - 126) / 2;
    shift  = (smallest_exponent <= 137) ? 0 : halves - 5;
    load   = (shift == 0) ? FP_TWO : {9'h07f, 23'h40_0000 >> (shift - 1)};

    // Cholesky by columns, right-hand side as row 8
    for (int j = 0; j < 8; j++) begin /*verilator unroll_disable*/
      for (int i = j; i < 8; i++) begin
        column[i] = fp_fma(r_ii[i - j], (i == j) ? load : FP_ONE, 32'd0);
        column[i] = fp_fma(r_ii[i + j], FP_ONE, column[i]);
      end
      column[8] = fp_fma(r_iq[j], FP_ONE, r_qi[j]);
      reference = fp_fma(column[j], FP_EPSILON, 32'd0);

      for (int y = 0; y < j; y++)
        for (int i = j; i <= 8; i++)
          column[i] = fp_fma(fp_negate((i == j) ? lower[j][y] : lower[i][y]), lower[j][y], column[i]);

      // Pivot positive and not below 2^-20 of the loaded diagonal
      if (column[j][31] || column[j][30:0] == 31'd0) return 3;
      error = fp_fma(fp_negate(reference), FP_ONE, column[j]);
      if (error[31] && error[30:0] != 31'd0) return 3;

      inverse_pivot[j] = fp_inverse_root(column[j]);
      for (int i = j + 1; i <= 8; i++)
        lower[i][j] = fp_fma(column[i], inverse_pivot[j], 32'd0);
    end

    // Back substitution, column by column from the last
    for (int k = 0; k < 8; k++) c[k] = lower[8][k];
    for (int y = 7; y >= 0; y--) begin /*verilator unroll_disable*/
      c[y] = fp_fma(inverse_pivot[y], c[y], 32'd0);
      for (int k = y - 1; k >= 0; k--)
        c[k] = fp_fma(fp_negate(lower[y][k]), c[y], c[k]);
    end

    // Residual power P = R_QQ(0) + sum of c_j (Tc - 2 R_QI)_j
    for (int x = 0; x < 8; x++) begin /*verilator unroll_disable*/
      w[x] = fp_fma(r_qi[x], FP_MINUS_TWO, 32'd0);
    end
    for (int y = 0; y < 8; y++) begin /*verilator unroll_disable*/
      for (int x = 0; x < 8; x++) w[x] = fp_fma(r_ii[(x > y) ? x - y : y - x], c[y], w[x]);
    end
    power = r_qq0;
    for (int x = 0; x < 8; x++) begin /*verilator unroll_disable*/
      power = fp_fma(c[x], w[x], power);
    end
    power = fp_fma(power, FP_ONE, 32'd0);
    if (power[31] || power[30:0] == 31'd0) return 4;

    // a = R_II(0) / sqrt(R_II(0) P), h_k = -a c_k
    scale = fp_fma(r_ii[0], fp_inverse_root(fp_fma(r_ii[0], power, 32'd0)), 32'd0);
    if (!fp_to_fixed(fp_fma(scale, FP_ONE, 32'd0), 14, fixed)) status = 5;
    set[15:0] = fixed;
    for (int k = 0; k < 8; k++) begin /*verilator unroll_disable*/
      if (!fp_to_fixed(fp_fma(fp_negate(scale), c[k], 32'd0), 15, fixed)) status = 5;
      set[16 * (k + 1) +: 16] = fixed;
    end
    return status;
  endfunction

  // Every coefficient of a set read back against the FP32 reference
  function automatic int fit_fp32_check(string what, coef_set_t set, input longint sums [4][16],
                                        input int counts [16], input int threshold);
    coef_set_t want;
    int        status = fit_fp32(sums, counts, threshold, want);
    if (status != 0) begin
      fail($sformatf("%s: the FP32 reference fails with status %0d", what, status));
      return status;
    end
    if (set != want)
      fail($sformatf("%s: set%s, the FP32 reference gives%s", what, set_text(set), set_text(want)));
    return 0;
  endfunction

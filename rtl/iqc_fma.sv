// =============================================================================
// iqc_fma.sv : FP32 fused multiply-add, six stages
// =============================================================================

module iqc_fma (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_a,
    input  logic [31:0] in_b,
    input  logic [31:0] in_c,
    output logic        out_valid,
    output logic [31:0] out_result
);

    // -------------------------------------------------------------------------
    // Stage 1: unpack, partial products
    // -------------------------------------------------------------------------

    logic        a_zero;
    logic        b_zero;
    logic        c_zero;
    logic [23:0] a_mant;
    logic [23:0] b_mant;

    assign a_zero = (in_a[30:23] == 8'd0);
    assign b_zero = (in_b[30:23] == 8'd0);
    assign c_zero = (in_c[30:23] == 8'd0);
    assign a_mant = a_zero ? 24'd0 : {1'b1, in_a[22:0]};
    assign b_mant = b_zero ? 24'd0 : {1'b1, in_b[22:0]};

    logic        s1_valid;
    logic [31:0] s1_partial_low;
    logic [31:0] s1_partial_middle;
    logic [31:0] s1_partial_high;
    logic [9:0]  s1_prod_exp;
    logic        s1_prod_zero;
    logic        s1_prod_sign;
    logic [7:0]  s1_c_exp;
    logic [23:0] s1_c_mant;
    logic        s1_c_sign;
    logic        s1_c_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid        <= 1'b0;
            s1_partial_low    <= '0;
            s1_partial_middle <= '0;
            s1_partial_high   <= '0;
            s1_prod_exp     <= '0;
            s1_prod_zero    <= 1'b1;
            s1_prod_sign    <= 1'b0;
            s1_c_exp        <= '0;
            s1_c_mant       <= '0;
            s1_c_sign       <= 1'b0;
            s1_c_zero       <= 1'b1;
        end else begin
            s1_valid        <= in_valid;
            s1_partial_low    <= a_mant * b_mant[7:0];
            s1_partial_middle <= a_mant * b_mant[15:8];
            s1_partial_high   <= a_mant * b_mant[23:16];
            s1_prod_exp     <= {2'b00, in_a[30:23]} + {2'b00, in_b[30:23]} - 10'd126;
            s1_prod_zero    <= a_zero | b_zero;
            s1_prod_sign    <= in_a[31] ^ in_b[31];
            s1_c_exp        <= in_c[30:23];
            s1_c_mant       <= c_zero ? 24'd0 : {1'b1, in_c[22:0]};
            s1_c_sign       <= in_c[31];
            s1_c_zero       <= c_zero;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 2: product sum, exponent difference
    // -------------------------------------------------------------------------

    // Both operands are 48-bit significands on one scale: the product's
    // exponent was biased by -126 so that it compares directly with c's.
    logic [10:0] exp_diff;

    assign exp_diff = {s1_prod_exp[9], s1_prod_exp} - {3'b000, s1_c_exp};

    logic        s2_valid;
    logic [47:0] s2_prod;
    logic [9:0]  s2_prod_exp;
    logic        s2_prod_sign;
    logic [47:0] s2_c_sig;
    logic [7:0]  s2_c_exp;
    logic        s2_c_sign;
    logic        s2_prod_big;
    logic [10:0] s2_exp_diff;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid     <= 1'b0;
            s2_prod      <= '0;
            s2_prod_exp  <= '0;
            s2_prod_sign <= 1'b0;
            s2_c_sig     <= '0;
            s2_c_exp     <= '0;
            s2_c_sign    <= 1'b0;
            s2_prod_big  <= 1'b0;
            s2_exp_diff  <= '0;
        end else begin
            s2_valid     <= s1_valid;
            s2_prod      <= {16'd0, s1_partial_low} + {8'd0, s1_partial_middle, 8'd0} + {s1_partial_high, 16'd0};
            s2_prod_exp  <= s1_prod_exp;
            s2_prod_sign <= s1_prod_sign;
            s2_c_sig     <= {s1_c_mant, 24'd0};
            s2_c_exp     <= s1_c_exp;
            s2_c_sign    <= s1_c_sign;
            s2_prod_big  <= !s1_prod_zero && (s1_c_zero || !exp_diff[10]);
            s2_exp_diff  <= exp_diff;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 3: swap, align the smaller operand
    // -------------------------------------------------------------------------

    logic [47:0] big_sig;
    logic [47:0] small_sig;
    logic [9:0]  big_exp;
    logic [10:0] shift_signed;
    logic [5:0]  shift;
    logic [50:0] small_wide;
    logic [50:0] small_shifted;
    logic [50:0] lost_mask;
    logic        sticky;

    assign big_sig      = s2_prod_big ? s2_prod : s2_c_sig;
    assign small_sig    = s2_prod_big ? s2_c_sig : s2_prod;
    assign big_exp      = s2_prod_big ? s2_prod_exp : {2'b00, s2_c_exp};
    assign shift_signed = s2_prod_big ? s2_exp_diff : -s2_exp_diff;
    assign shift        = (shift_signed[10:6] != 5'd0) ? 6'd63 : shift_signed[5:0];
    assign small_wide   = {small_sig, 3'b000};
    assign small_shifted = (shift > 6'd50) ? 51'd0 : (small_wide >> shift);
    assign lost_mask    = (shift > 6'd50) ? {51{1'b1}} : ~({51{1'b1}} << shift);
    assign sticky       = |(small_wide & lost_mask);

    logic        s3_valid;
    logic [50:0] s3_big;
    logic [50:0] s3_small;
    logic [9:0]  s3_exp;
    logic        s3_big_sign;
    logic        s3_small_sign;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid      <= 1'b0;
            s3_big        <= '0;
            s3_small      <= '0;
            s3_exp        <= '0;
            s3_big_sign   <= 1'b0;
            s3_small_sign <= 1'b0;
        end else begin
            s3_valid      <= s2_valid;
            s3_big        <= {big_sig, 3'b000};
            s3_small      <= {small_shifted[50:1], small_shifted[0] | sticky};
            s3_exp        <= big_exp;
            s3_big_sign   <= s2_prod_big ? s2_prod_sign : s2_c_sign;
            s3_small_sign <= s2_prod_big ? s2_c_sign : s2_prod_sign;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 4: add or subtract
    // -------------------------------------------------------------------------

    // The difference can only turn negative when no bits were shifted out,
    // so both orders are formed and the positive one is kept.
    logic        subtract;
    logic [51:0] sum;
    logic [51:0] diff_big;
    logic [51:0] diff_small;
    logic [51:0] magnitude;
    logic        sign;

    assign subtract   = s3_big_sign ^ s3_small_sign;
    assign sum        = {1'b0, s3_big} + {1'b0, s3_small};
    assign diff_big   = {1'b0, s3_big} - {1'b0, s3_small};
    assign diff_small = {1'b0, s3_small} - {1'b0, s3_big};

    always_comb begin
        if (!subtract) begin
            magnitude = sum;
            sign      = s3_big_sign;
        end else if (diff_big[51]) begin
            magnitude = diff_small;
            sign      = s3_small_sign;
        end else begin
            magnitude = diff_big;
            sign      = s3_big_sign;
        end
    end

    logic        s4_valid;
    logic [51:0] s4_magnitude;
    logic [9:0]  s4_exp;
    logic        s4_sign;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid     <= 1'b0;
            s4_magnitude <= '0;
            s4_exp       <= '0;
            s4_sign      <= 1'b0;
        end else begin
            s4_valid     <= s3_valid;
            s4_magnitude <= magnitude;
            s4_exp       <= s3_exp;
            s4_sign      <= sign;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 5: normalize
    // -------------------------------------------------------------------------

    logic [5:0]  lead_zeros;
    logic [51:0] normalized;
    logic [10:0] result_exp;

    iqc_fp_lzc #(.WIDTH(52), .COUNT_WIDTH(6)) u_lzc (
        .value (s4_magnitude),
        .count (lead_zeros)
    );

    assign normalized = s4_magnitude << lead_zeros;
    assign result_exp = {s4_exp[9], s4_exp} + 11'd1 - {5'd0, lead_zeros};

    logic        s5_valid;
    logic [23:0] s5_mant;
    logic        s5_guard;
    logic        s5_sticky;
    logic [10:0] s5_exp;
    logic        s5_sign;
    logic        s5_zero;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid  <= 1'b0;
            s5_mant   <= '0;
            s5_guard  <= 1'b0;
            s5_sticky <= 1'b0;
            s5_exp    <= '0;
            s5_sign   <= 1'b0;
            s5_zero   <= 1'b1;
        end else begin
            s5_valid  <= s4_valid;
            s5_mant   <= normalized[51:28];
            s5_guard  <= normalized[27];
            s5_sticky <= |normalized[26:0];
            s5_exp    <= result_exp;
            s5_sign   <= s4_sign;
            s5_zero   <= (s4_magnitude == 52'd0);
        end
    end

    // -------------------------------------------------------------------------
    // Stage 6: round to nearest even, flush, pack
    // -------------------------------------------------------------------------

    logic        round_up;
    logic [24:0] rounded;
    logic [10:0] final_exp;
    logic [31:0] packed_result;

    assign round_up  = s5_guard & (s5_sticky | s5_mant[0]);
    assign rounded   = {1'b0, s5_mant} + {24'd0, round_up};
    assign final_exp = s5_exp + {10'd0, rounded[24]};

    always_comb begin
        if (s5_zero || final_exp[10] || final_exp == 11'd0) begin
            packed_result = 32'd0;
        end else if (final_exp >= 11'd255) begin
            packed_result = {s5_sign, 8'hff, 23'd0};
        end else begin
            packed_result = {s5_sign, final_exp[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_result <= '0;
        end else begin
            out_valid  <= s5_valid;
            out_result <= packed_result;
        end
    end

endmodule

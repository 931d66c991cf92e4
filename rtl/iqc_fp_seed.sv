// =============================================================================
// iqc_fp_seed.sv : reciprocal and reciprocal square root seeds
// =============================================================================

module iqc_fp_seed (
    input  logic [31:0] value,        // positive, normal
    input  logic        square_root,  // 1: 1/sqrt(x), 0: 1/x
    output logic [31:0] seed
);

    // -------------------------------------------------------------------------
    // Tables
    // -------------------------------------------------------------------------

    // Each entry is the 8-bit fraction of 2/m (reciprocal) or 2/sqrt(m)
    // (square root), m being the midpoint of the mantissa interval, so the
    // seed is good to about 2^-7 and two Newton-Raphson steps reach FP32.
    function automatic logic [255:0] reciprocal_table();
        logic [255:0] table_bits;
        longint       fraction;
        for (int i = 0; i < 32; i++) begin
            fraction = (512 * (63 - 2 * i) + (65 + 2 * i)) / (2 * (65 + 2 * i));
            if (fraction > 255) begin
                fraction = 255;
            end
            table_bits[8*i +: 8] = fraction[7:0];
        end
        return table_bits;
    endfunction

    function automatic longint integer_sqrt(longint operand);
        longint root;
        longint bit_value;
        root      = 0;
        bit_value = longint'(1) << 60;
        while (bit_value > operand) begin
            bit_value = bit_value >> 2;
        end
        while (bit_value != 0) begin
            if (operand >= root + bit_value) begin
                operand = operand - (root + bit_value);
                root    = (root >> 1) + bit_value;
            end else begin
                root = root >> 1;
            end
            bit_value = bit_value >> 2;
        end
        return root;
    endfunction

    function automatic logic [511:0] square_root_table();
        logic [511:0] table_bits;
        longint       scaled_root;
        longint       fraction;
        for (int i = 0; i < 64; i++) begin
            scaled_root = integer_sqrt(longint'((65 + 2 * (i % 32)) * ((i >= 32) ? 2 : 1)) <<< 32);
            fraction    = ((longint'(1) << 36) / scaled_root - 65536 + 128) >> 8;
            if (fraction > 255) begin
                fraction = 255;
            end
            table_bits[8*i +: 8] = fraction[7:0];
        end
        return table_bits;
    endfunction

    localparam logic [255:0] RECIPROCAL_TABLE  = reciprocal_table();
    localparam logic [511:0] SQUARE_ROOT_TABLE = square_root_table();

    // -------------------------------------------------------------------------
    // Lookup
    // -------------------------------------------------------------------------

    logic [7:0] exponent;
    logic       odd_power;
    logic [7:0] reciprocal_fraction;
    logic [7:0] square_root_fraction;
    logic [7:0] reciprocal_exp;
    logic [7:0] square_root_exp;

    // An even exponent field means an odd power of two.
    assign exponent             = value[30:23];
    assign odd_power            = ~exponent[0];
    assign reciprocal_fraction  = RECIPROCAL_TABLE[8*value[22:18] +: 8];
    assign square_root_fraction = SQUARE_ROOT_TABLE[8*{odd_power, value[22:18]} +: 8];
    assign reciprocal_exp       = 8'd253 - exponent;
    assign square_root_exp      = 8'd190 - {1'b0, exponent[7:1]} - {7'd0, exponent[0]};

    assign seed = square_root ? {1'b0, square_root_exp, square_root_fraction, 15'd0}
                              : {1'b0, reciprocal_exp, reciprocal_fraction, 15'd0};

endmodule

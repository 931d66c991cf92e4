// =============================================================================
// iqc_fp_to_fixed.sv : FP32 to 16-bit fixed point with range flag
// =============================================================================

module iqc_fp_to_fixed #(
    parameter int TAG_WIDTH = 4
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 in_valid,
    input  logic [31:0]          in_value,
    input  logic                 in_q15,         // 1: scale by 2^15, 0: by 2^14
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [15:0]          out_fixed,
    output logic                 out_range,      // rounded value outside 16 bits
    output logic [TAG_WIDTH-1:0] out_tag
);

    // Stage 1: twice the scaled magnitude, truncated, with sticky
    logic [8:0]  shift_signed;
    logic [23:0] mantissa;
    logic [47:0] window;
    logic [47:0] shifted;
    logic        too_large;
    logic [17:0] doubled;
    logic        sticky;

    // The value times 2 is mantissa * 2^(exp - 127 + scale + 1 - 23); a right
    // shift of 149 - exp - scale leaves it as an integer.
    assign mantissa     = (in_value[30:23] == 8'd0) ? 24'd0 : {1'b1, in_value[22:0]};
    assign shift_signed = 9'd149 - {1'b0, in_value[30:23]} - (in_q15 ? 9'd15 : 9'd14);
    assign too_large    = shift_signed[8] || (shift_signed < 9'd6 && mantissa != 24'd0);
    assign window       = {mantissa, 24'd0};
    assign shifted      = (shift_signed > 9'd47) ? 48'd0 : (window >> shift_signed[5:0]);
    assign doubled      = shifted[41:24];
    assign sticky       = |shifted[23:0] || (shift_signed > 9'd47 && mantissa != 24'd0);

    logic                 s1_valid;
    logic                 s1_sign;
    logic                 s1_large;
    logic [17:0]          s1_doubled;
    logic                 s1_sticky;
    logic [TAG_WIDTH-1:0] s1_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid   <= 1'b0;
            s1_sign    <= 1'b0;
            s1_large   <= 1'b0;
            s1_doubled <= '0;
            s1_sticky  <= 1'b0;
            s1_tag     <= '0;
        end else begin
            s1_valid   <= in_valid;
            s1_sign    <= in_value[31];
            s1_large   <= too_large;
            s1_doubled <= doubled;
            s1_sticky  <= sticky;
            s1_tag     <= in_tag;
        end
    end

    // Stage 2: floor(x + 1/2), range check
    logic [17:0] magnitude;
    logic [18:0] rounded;

    // A negative value rounds up in magnitude only past the half.
    assign magnitude = s1_sign
        ? ({1'b0, s1_doubled[17:1]} + {17'd0, s1_doubled[0] & s1_sticky})
        : ({1'b0, s1_doubled[17:1]} + {17'd0, s1_doubled[0]});
    assign rounded   = s1_sign ? -{1'b0, magnitude} : {1'b0, magnitude};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_fixed <= '0;
            out_range <= 1'b0;
            out_tag   <= '0;
        end else begin
            out_valid <= s1_valid;
            out_fixed <= rounded[15:0];
            out_range <= s1_large || (s1_sign ? (magnitude > 18'd32768) : (magnitude > 18'd32767));
            out_tag   <= s1_tag;
        end
    end

endmodule

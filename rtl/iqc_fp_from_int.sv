// =============================================================================
// iqc_fp_from_int.sv : signed 48-bit integer to FP32, three stages
// =============================================================================

module iqc_fp_from_int #(
    parameter int TAG_WIDTH = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 in_valid,
    input  logic [47:0]          in_value,
    input  logic [TAG_WIDTH-1:0] in_tag,
    output logic                 out_valid,
    output logic [31:0]          out_result,
    output logic [TAG_WIDTH-1:0] out_tag
);

    // Stage 1: magnitude
    logic                 s1_valid;
    logic                 s1_sign;
    logic [47:0]          s1_magnitude;
    logic [TAG_WIDTH-1:0] s1_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid     <= 1'b0;
            s1_sign      <= 1'b0;
            s1_magnitude <= '0;
            s1_tag       <= '0;
        end else begin
            s1_valid     <= in_valid;
            s1_sign      <= in_value[47];
            s1_magnitude <= in_value[47] ? (~in_value + 48'd1) : in_value;
            s1_tag       <= in_tag;
        end
    end

    // Stage 2: normalize
    logic [5:0]  lead_zeros;
    logic [47:0] normalized;

    iqc_fp_lzc #(.WIDTH(48), .COUNT_WIDTH(6)) u_lzc (
        .value (s1_magnitude),
        .count (lead_zeros)
    );

    assign normalized = s1_magnitude << lead_zeros;

    logic                 s2_valid;
    logic                 s2_sign;
    logic                 s2_zero;
    logic [23:0]          s2_mant;
    logic                 s2_guard;
    logic                 s2_sticky;
    logic [7:0]           s2_exp;
    logic [TAG_WIDTH-1:0] s2_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid  <= 1'b0;
            s2_sign   <= 1'b0;
            s2_zero   <= 1'b1;
            s2_mant   <= '0;
            s2_guard  <= 1'b0;
            s2_sticky <= 1'b0;
            s2_exp    <= '0;
            s2_tag    <= '0;
        end else begin
            s2_valid  <= s1_valid;
            s2_sign   <= s1_sign;
            s2_zero   <= (s1_magnitude == 48'd0);
            s2_mant   <= normalized[47:24];
            s2_guard  <= normalized[23];
            s2_sticky <= |normalized[22:0];
            s2_exp    <= 8'd174 - {2'b00, lead_zeros};
            s2_tag    <= s1_tag;
        end
    end

    // Stage 3: round to nearest even
    logic        round_up;
    logic [24:0] rounded;
    logic [7:0]  final_exp;

    assign round_up  = s2_guard & (s2_sticky | s2_mant[0]);
    assign rounded   = {1'b0, s2_mant} + {24'd0, round_up};
    assign final_exp = s2_exp + {7'd0, rounded[24]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid  <= 1'b0;
            out_result <= '0;
            out_tag    <= '0;
        end else begin
            out_valid  <= s2_valid;
            out_result <= s2_zero ? 32'd0 : {s2_sign, final_exp, rounded[22:0]};
            out_tag    <= s2_tag;
        end
    end

endmodule

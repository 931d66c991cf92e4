// =============================================================================
// iqc_sram_256x32.sv : 256x32 single-port SRAM wrapper
// =============================================================================

module iqc_sram_256x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_strobe,
    output logic [31:0] read_data
);

    logic [31:0] bit_mask;

    // Byte mask
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bit_mask[8*b +: 8] = write ? {8{write_strobe[b]}} : 8'hff;
        end
    end

    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (32'h0000_0000),
        .A_BIST_BM   (32'h0000_0000)
    );

endmodule

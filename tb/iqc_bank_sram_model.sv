// =============================================================================
// iqc_bank_sram_model.sv : 256x48 bank SRAM model with test preload
// =============================================================================

package iqc_bank_preload;

  bit          load = 1'b0;
  bit          load_mask [256];
  logic [47:0] load_word [256];

endpackage

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic [47:0] A_BM,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  logic [47:0] memory [256];
  logic [47:0] merged;

  // Functional port
  always @(posedge A_CLK) begin
    // The preload comes first, so that a functional write of the same edge
    // wins. The testbench raises it only while the banks are idle.
    if (iqc_bank_preload::load)
      for (int a = 0; a < 256; a++)
        if (iqc_bank_preload::load_mask[a]) memory[a] <= iqc_bank_preload::load_word[a];

    if (!A_BIST_EN && A_MEN) begin
      merged = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      if (A_WEN) memory[A_ADDR] <= merged;
      if (A_REN) A_DOUT <= A_WEN ? merged : memory[A_ADDR];
    end
  end

  // BIST port
  // The wrapper ties the BIST port off, so its operations are not modelled
  // and any use of it stops the run.
  always @(posedge A_BIST_CLK)
    if (A_BIST_EN && A_BIST_MEN && (A_BIST_WEN || A_BIST_REN))
      $error("%m: BIST access, which this model does not support");

endmodule

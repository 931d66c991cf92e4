// =============================================================================
// iqc_tb_preload.svh : bank words preloaded through the SRAM model
// =============================================================================

  // Sums near the 48-bit range would take about 2^28 full-scale samples to
  // build, so tests write them into the bank model between the sweep and the
  // stream. The model writes a word into banks 0 to 3 of every channel at
  // once, so the reference takes it for every type of that gain and lag.
  initial begin : preload_idle
    iqc_bank_preload::load = 1'b0;
    for (int a = 0; a < 256; a++) iqc_bank_preload::load_mask[a] = 1'b0;
  end

  function automatic void preload_term(int gain, int lag, longint value);
    int address = (gain << 4) | lag;
    iqc_bank_preload::load_mask[address] = 1'b1;
    iqc_bank_preload::load_word[address] = 48'(value);
    for (int ch = 0; ch < 4; ch++)
      for (int y = 0; y < 4; y++) est_sum[ch][gain][y][lag] = value;
  endfunction

  // Only while no sweep, drain or snapshot uses the banks
  task automatic preload_banks();
    @(negedge clk);
    iqc_bank_preload::load = 1'b1;
    @(negedge clk);
    iqc_bank_preload::load = 1'b0;
    for (int a = 0; a < 256; a++) iqc_bank_preload::load_mask[a] = 1'b0;
  endtask

// =============================================================================
// sram_model_config.sv : library of each SRAM model instance
// =============================================================================

config sram_model_config;
  design work.sram_model_tb;
  default liblist work;
  instance sram_model_tb.kit_sram liblist kit;
  instance sram_model_tb.bank_model liblist project;
endconfig

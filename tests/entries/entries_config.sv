// =============================================================================
// entries_config.sv  testbench with the top built at another size
// =============================================================================

// The bench instantiates the top without an override, so the size is set here
// from ENTRIES_PER_BANK, defined on the command line.
config entries_config;
  design vireo_oqm_tb;
  instance vireo_oqm_tb.dut use #(.ENTRIES_PER_BANK(`ENTRIES_PER_BANK));
endconfig

// =============================================================================
// oqm_config.vh  slots of each order-list bank
// =============================================================================

// The bank and the top both take ENTRIES_PER_BANK from this one value, since
// the hardened bank is instantiated without a parameter override. Define it on
// the command line to build another size, from 384 to 1,024.
`ifndef OQM_ENTRIES_PER_BANK
`define OQM_ENTRIES_PER_BANK 800
`endif

# =============================================================================
# level.mk  oqm_bank sources, macros and stages
# =============================================================================

LEVELS += oqm_bank

oqm_bank.rtl            = rtl/oqm_bank.v $(filter-out rtl/oqm_bank.v,$(wildcard rtl/oqm_bank_*.v)) \
                          rtl/oqm_sram_256x64.v rtl/oqm_sram_256x32.v rtl/oqm_clock_gate.v
oqm_bank.macros         = fakeram_256x64 fakeram7_256x32
oqm_bank.blocks         =
oqm_bank.sdc            = constraints/oqm_bank.func.sdc
oqm_bank.shift_sdc      = constraints/oqm_bank.shift.sdc
oqm_bank.stages         = floorplan place clock route eco final
oqm_bank.defines        = OQM_ENTRIES_PER_BANK=$(OQM_BANK_ENTRIES)

# Slots of each bank, for the bank and the top alike. Synthesis overrides the
# default of the RTL's header with it, so the two must agree before a netlist
# is proved against the RTL.
OQM_BANK_ENTRIES ?= 800

# Flops map to DFFHQN, whose scan twin is SDFH. Scan flops and clock gates come
# from the flow and the RTL, never from synthesis.
oqm_bank.synth_vts      = RVT
oqm_bank.synth_dont_use = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*
oqm_bank.vts            = RVT LVT SLVT

oqm_bank.floorplan.inputs = flow/oqm_bank/pdn.tcl

# =============================================================================
# level.mk  vireo_oqm sources, macros and stages
# =============================================================================

LEVELS += vireo_oqm

# The banks are hardened: the top reads their abstract and timing model, never
# their RTL.
vireo_oqm.rtl            = rtl/vireo_oqm.v $(filter-out rtl/vireo_oqm.v rtl/oqm_bank%.v,$(wildcard rtl/*.v))
vireo_oqm.macros         = fakeram7_256x256 fakeram7_2048x39
vireo_oqm.blocks         = oqm_bank
vireo_oqm.sdc            = constraints/vireo_oqm.func.sdc
vireo_oqm.shift_sdc      = constraints/vireo_oqm.shift.sdc
vireo_oqm.stages         = floorplan place clock route eco final
vireo_oqm.defines        = OQM_ENTRIES_PER_BANK=$(OQM_BANK_ENTRIES)

# Flops map to DFFHQN, whose scan twin is SDFH. Scan flops and clock gates come
# from the flow and the RTL, never from synthesis.
vireo_oqm.synth_vts      = RVT
vireo_oqm.synth_dont_use = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*
vireo_oqm.vts            = RVT LVT SLVT

vireo_oqm.floorplan.inputs = flow/vireo_oqm/pdn.tcl
vireo_oqm.clock.inputs     = flow/vireo_oqm/clock_groups.tcl
vireo_oqm.eco.inputs       = flow/vireo_oqm/eco_endpoints.txt
vireo_oqm.route.inputs     = flow/vireo_oqm/clock_groups.tcl
vireo_oqm.final.inputs     = flow/vireo_oqm/clock_groups.tcl

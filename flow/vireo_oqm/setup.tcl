# =============================================================================
# setup.tcl  vireo_oqm layout settings
# =============================================================================

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# RVT is the primary flavour; LVT and SLVT serve repair. The thinnest cells
# crowd the pins, and DFFHQx4 has no scan twin.

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The top routes on M1 to M7, with M1 left to the cells' own pins, and
# crosses the banks on M6 and M7. M8 and M9 carry power alone. Clock trunks
# keep to M5 and above.

set_routing_layers -signal M2-M7 -clock M5-M7

run_hook setup

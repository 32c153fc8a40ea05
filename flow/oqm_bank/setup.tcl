# =============================================================================
# setup.tcl  oqm_bank layout settings
# =============================================================================

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# RVT is the primary flavour; LVT and SLVT serve repair. The thinnest cells
# crowd the pins, and DFFHQx4 has no scan twin.

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# -----------------------------------------------------------------------------
# Test
# -----------------------------------------------------------------------------
# Ports that the modes hold constant, set free for electrical repair

set held_ports {
    func  {scan_en 0}
    shift {scan_en 1}
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# The bank routes on M1 to M5; the top crosses it on M6 and M7.

set_routing_layers -signal M2-M5 -clock M2-M5

run_hook setup

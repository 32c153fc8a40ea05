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

# -----------------------------------------------------------------------------
# Port path margins for repair
# -----------------------------------------------------------------------------
# Two judges read port paths slower than the flow's own timing of the top.
# Sign-off reads the input port paths up to 35 ps slower: it counts their
# budgets from a register at the mean clock arrival under its own via
# resistances, and its long wires are slower. Flat timing counts the
# response ports' budgets from a bank's register at the mean arrival, which
# shares only the clock trunk with the top's registers, and reads them about
# 50 ps slower for the reconvergence credit they lose. Global placement
# (place.tcl) and the repair on global routes (route.tcl) see these ports
# that much tighter, where buffering and placement can still move logic;
# the eco stage takes input path cells to SLVT below the input margin.

set input_repair_margin    35.0
set response_repair_margin 60.0

# The functional constraints' -max output delay of the core-cluster ports
proc response_budget {} {
    set handle [open $::env(SDC)]
    set text [read $handle]
    close $handle
    if {![regexp {set_output_delay \{\*\}\$clk_reference -max ([0-9.]+) +\$cc_outputs} $text -> budget]} {
        error "no -max output delay of cc_outputs in $::env(SDC)"
    }
    return $budget
}

# The functional constraints again behind the tree, with each input delay of
# clk that they give as a number taken $input ps later, and the response
# ports' -max output delay $response ps later; reread_modes restores them.
# Returns the number of input delays changed.
proc reread_modes_with_margins {input response} {
    set handle [open $::env(SDC)]
    set text [read $handle]
    close $handle
    set count [regsub -all -line {^(set_input_delay +\{\*\}\$clk_reference +-max +)([0-9.]+) } $text \
                   "\\1\[expr {\\2 + $input}\] " text]
    if {$count == 0} {
        error "no -max input delay of clk given as a number in $::env(SDC)"
    }
    append text "\nset_output_delay {*}\$clk_reference -max [expr {[response_budget] + $response}]" \
        " \[get_ports {cc?_rsp_valid cc?_rsp_core\[*\]}\]\n"
    set copy $::env(BUILD_DIR)/repair_margins.sdc
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    set ::clock_tree_built 1
    read_sdc -mode func $copy
    propagate_clocks
    return $count
}

run_hook setup

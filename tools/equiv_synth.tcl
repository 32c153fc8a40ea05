# =============================================================================
# equiv_synth.tcl  flow synthesis again, keeping stages for eqcheck
# =============================================================================

# The flow's script runs unchanged, so the netlist is the flow's own. Only its
# synthesize call gains -stages, whose files guide the equivalence search.
rename synthesize flow_synthesize
proc synthesize {args} {
    file mkdir $::env(STAGES_DIR)
    flow_synthesize -stages $::env(STAGES_DIR) {*}$args
}

source [file join [file dirname [info script]] synth.tcl]

# =============================================================================
# views.tcl  abstract LEF or timing model of a level
# =============================================================================

source $::env(FLOW_LIB)/stage.tcl

set views $::env(BUILD_DIR)/views
file mkdir $views
read_stage $::env(BUILD_DIR)/$::env(STAGE).odb

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every layer that the level uses is blocked over the whole die, so the level
# above routes across it only on higher layers.

if {$::env(VIEW) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
    exit
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

read_constraints
estimate_parasitics -placement
write_timing_model -library_name $::env(LEVEL) -cell_name $::env(TOP) $views/$::env(LEVEL).lib

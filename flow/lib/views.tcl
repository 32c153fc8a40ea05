# =============================================================================
# views.tcl  abstract LEF or one corner's timing model of a level
# =============================================================================

source $::env(FLOW_LIB)/stage.tcl

set views    $::env(BUILD_DIR)/views
set database $::env(BUILD_DIR)/$::env(STAGE).odb
file mkdir $views

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every layer that the level uses is blocked over the whole die, so the level
# above routes across it only on higher layers.

if {$::env(VIEW) eq "abstract"} {
    read_stage $database
    write_abstract_lef -bloat_occupied_layers $views/$::env(LEVEL).lef
    exit
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# One corner alone. Behind the clock tree the port delays count from the mean
# register clock, and the parasitics are those that the stage extracted.

set corner $::env(CORNER)
read_stage_corners $database [list $corner]

set ::clock_tree_built [expr {$::env(STAGE) ni {floorplan place}}]
read_constraints
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set parasitics $::env(BUILD_DIR)/$::env(STAGE).spef
if {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    estimate_parasitics -placement
}

set suffix [dict get {slow "" typical _typical fast _fast} $corner]
write_timing_model -corner $corner -library_name $::env(LEVEL)$suffix -cell_name $::env(TOP) \
    $views/$::env(LEVEL)$suffix.lib

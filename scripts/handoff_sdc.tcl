# =============================================================================
# handoff_sdc.tcl  one mode's constraints written out for hand-off
# =============================================================================
# Run in the layout tool with the level's environment, MODE_SDC and OUT set.
# The mode's SDC is read on the last stage with the tree built, so each port
# delay is written against the register that holds the mean clock arrival,
# and the file needs none of the procs that the SDC sources.

source $::env(FLOW_LIB)/stage.tcl

read_stage $::env(BUILD_DIR)/$::env(STAGE).odb

set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(OUT)

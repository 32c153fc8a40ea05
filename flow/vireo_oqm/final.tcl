# =============================================================================
# final.tcl  vireo_oqm final database, parasitics, netlist and reports
# =============================================================================

source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/clock_tree.tcl
source $::env(LEVEL_DIR)/clock_groups.tcl

set corners {slow typical fast}
read_stage_corners $::env(STAGE_INPUT) $corners
read_modes $corners 1
source $::env(LEVEL_DIR)/setup.tcl

set reports $::env(BUILD_DIR)/reports

# -----------------------------------------------------------------------------
# Database and DEF
# -----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.

save_stage final
write_verilog $::env(BUILD_DIR)/final.v

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.

set parasitics $::env(BUILD_DIR)/final.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $parasitics
read_spef $parasitics

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_stage final
report_clock_groups final $corners
foreach scene [lmap scene [sta::scenes] { $scene name }] {
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/final.$scene.setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/final.$scene.hold.rpt
}

# Skew among the top's registers, with the derates and reconvergence credit.
# The clock gates' enable checks count from the gate's own clock pin, early
# in the tree, and are set aside for this report alone.
set skew_report $reports/final.skew.rpt
close [open $skew_report w]
set gates [get_cells -hierarchical -filter "is_clock_gate == 1" *]
set_disable_timing -from CLK -to ENA $gates
set_disable_timing -from CLK -to SE $gates
foreach scene $corners {
    report_clock_skew -scenes $scene -digits 1 >> $skew_report
    report_clock_skew -hold -scenes $scene -digits 1 >> $skew_report
}

# =============================================================================
# route.tcl  oqm_bank global and detailed routing on M2 to M5, and fill
# =============================================================================

source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/clock_tree.tcl

set corners {slow fast}
read_stage_corners $::env(STAGE_INPUT) $corners
read_modes $corners 1
source $::env(LEVEL_DIR)/setup.tcl

set reports $::env(BUILD_DIR)/reports

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# No overflow is accepted: global_route stops with an error if any is left.

global_route -congestion_report_file $reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# -----------------------------------------------------------------------------
# Timing repair on global routes
# -----------------------------------------------------------------------------

with_ports_free $held_ports {
    repair_design -slew_margin 10
}
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage global_repair
write_db $::env(BUILD_DIR)/global_route.odb

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# Nothing is routed above M5: the top crosses the bank on M6 and M7.

detailed_route -top_routing_layer M5 -output_drc $reports/route.drc.rpt -verbose 1

# -----------------------------------------------------------------------------
# Insertion delay on the routed tree
# -----------------------------------------------------------------------------
# Routing moves the sinks apart by a few ps. The flavours of the trunk and
# the leaves are chosen again on extracted wires, so that the range of flops
# and SRAMs centres on 250 ps at the slow corner. The flavours share their
# pins, so no wire moves.

set parasitics $::env(BUILD_DIR)/route.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $parasitics
read_spef $parasitics
tune_insertion [trunk_levels [[ord::get_db_block] findNet clk]] [leaf_buffers] 250.0 slow centre

# -----------------------------------------------------------------------------
# Timing repair on extracted wires
# -----------------------------------------------------------------------------
# The new flavours move ports against the registers' mean arrival by a few
# ps, so setup and hold are repaired once more, with routing and extraction
# after it.

with_ports_free $held_ports {
    run_hook routed_repair
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# The kit's LEF states no antenna rules, so both steps are expected to find
# nothing; they stay so that a kit with rules is checked.

repair_antennas -jumper_only
check_antennas -report_file $reports/route.antenna.rpt

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fillers, each gap filled with the flavour of its neighbours, whose
# implant it continues. Decap cells placed after routing can break spacing
# to the wires.

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# The database is written ahead of extraction, which drops the router's
# patches.

drt::check_drc -output_file $reports/route.drc_check.rpt
set report [open $reports/route.drc_check.rpt]
set violations [regexp -all -line {violation type} [read $report]]
close $report
puts "router violations after fill: $violations"
save_stage route

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $parasitics
read_spef $parasitics
report_stage route
report_clock_arrivals route $corners
set summary [open $reports/route.summary a]
puts $summary [format "%-14s %d" router_violations $violations]
close $summary

# =============================================================================
# route.tcl  vireo_oqm global and detailed routing on M1 to M7, and fill
# =============================================================================

source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/clock_tree.tcl
source $::env(LEVEL_DIR)/clock_groups.tcl

set corners {slow fast}
read_stage_corners $::env(STAGE_INPUT) $corners
read_modes $corners 1
source $::env(LEVEL_DIR)/setup.tcl

set reports $::env(BUILD_DIR)/reports

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# No overflow is accepted: global_route stops with an error if any is left.
# Signals route on M2 to M7 and cross the banks on M6 and M7, whose abstracts
# close M1 to M5 over their whole outline. A trial may set
# ROUTE_ALLOW_CONGESTION=1 in the environment to take an overflowing global
# route on to the detailed router, whose markers then tell the tale.

set congestion {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)] && $::env(ROUTE_ALLOW_CONGESTION)} {
    set congestion -allow_congestion
}
global_route -congestion_report_file $reports/route.congestion.rpt -verbose {*}$congestion
estimate_parasitics -global_routing
report_stage global_route
report_clock_groups global_route $corners

# -----------------------------------------------------------------------------
# Timing repair on global routes
# -----------------------------------------------------------------------------

# Hold is repaired to 0 here and further on extracted wires: with 5 ps on
# global routes as well, the clock stage's 7,277 hold buffers grew to 12,536
# (8.6% of the cell area), most of them in chains at scan inputs. Setup and
# hold are repaired in one call. Repaired apart, setup first, the setup
# repair (-160 ps to +17.6 ps on the move pool's registers) was taken back
# whole because it cost hold slack at the cc_in port registers, and the top
# routed with -120 ps; in one call it routed with +11.8 ps. The repair sees
# the port paths with the margins of setup.tcl.
run_hook repair_design
puts "repair margins: [reread_modes_with_margins $input_repair_margin $response_repair_margin] input delays $input_repair_margin ps later, response ports $response_repair_margin ps"
estimate_parasitics -global_routing
repair_timing -setup_margin 5 -hold_margin 0
detailed_placement
check_placement -verbose
reread_modes
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage global_repair
write_db $::env(BUILD_DIR)/global_route.odb

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
# M8 and M9 carry the supply mesh alone.

# Extraction refuses a layout with shorts. The first full run left one short
# on M3 where the channel between u_bank1 and u_bank2 meets the band, so a
# route that leaves markers is saved and run again on the nets at fault.

proc route_markers {file} {
    set report [open $file]
    set count [regexp -all -line {violation type} [read $report]]
    close $report
    return $count
}

detailed_route -top_routing_layer M7 -output_drc $reports/route.drc.rpt -verbose 1
write_db $::env(BUILD_DIR)/detailed_route.odb
set markers [route_markers $reports/route.drc.rpt]
puts "router markers after the first route: $markers"
if {$markers > 0} {
    detailed_route -top_routing_layer M7 -output_drc $reports/route.drc.rpt -verbose 1
    puts "router markers after the second route: [route_markers $reports/route.drc.rpt]"
}

# -----------------------------------------------------------------------------
# Timing repair on extracted wires
# -----------------------------------------------------------------------------

set parasitics $::env(BUILD_DIR)/route.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $parasitics
read_spef $parasitics
report_clock_groups detailed_route $corners

# Sign-off's extraction gives each cut the platform's resistance, and this
# one, which takes resistance from the extraction rules alone, gives them
# none. Sign-off therefore clocked the cc_in port registers up to 18 ps later
# at the fast corner than this session did, and a port input that met hold
# here by 12.9 ps missed it there by 1.1 ps. The top's hold is repaired 12 ps
# past zero; with that margin sign-off read +14.3 ps of hold. The same gap
# cost setup at the slow corner, where a cc_in port input that met setup
# here by 5.7 ps missed it at sign-off by 7.6 ps, so setup is repaired 15 ps
# past zero.
set ::routed_hold_margin 12
set ::routed_setup_margin 15
run_hook routed_repair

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
# Plain fillers. Decap cells placed after routing can break spacing to the
# wires.

filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------
# The database is written ahead of extraction, which drops the router's
# patches.

drt::check_drc -output_file $reports/route.drc_check.rpt
set violations [route_markers $reports/route.drc_check.rpt]
puts "router violations after fill: $violations"
save_stage route

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $parasitics
read_spef $parasitics
report_stage route
report_clock_groups route $corners
set summary [open $reports/route.summary a]
puts $summary [format "%-14s %d" router_violations $violations]
close $summary

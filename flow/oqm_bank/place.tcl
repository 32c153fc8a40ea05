# =============================================================================
# place.tcl  oqm_bank placement, scan chains and electrical repair
# =============================================================================

source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/scan.tcl

read_stage $::env(STAGE_INPUT)
read_constraints
source $::env(LEVEL_DIR)/setup.tcl

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -density 0.65

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Six chains, stitched by the places that global placement gave the flops.

puts "scan chain lengths: [scan_stitch SDFH 6 scan_in scan_out]"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every port that switches meets one buffer and nothing else, so the view that
# the top reads sees one pin load and one driver a port.

buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Electrical repair and legal placement
# -----------------------------------------------------------------------------
# scan_en, held by case analysis, reaches every scan flop and clock gate and
# needs a buffer tree like any other net.

estimate_parasitics -placement
repair_design
run_hook repair_design
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage place
run_hook place
save_stage place

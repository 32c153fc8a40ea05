# =============================================================================
# routed_repair.tcl  laypnr repair of a routed design
# =============================================================================

# Setup, hold and slew on extracted wires, each round routed and extracted
# again. The nets of ports under case analysis (scan_en) are repaired too.
# A level may ask for other margins in ::routed_setup_margin and
# ::routed_hold_margin.
set setup_margin [expr {[info exists ::routed_setup_margin] ? $::routed_setup_margin : 5}]
set hold_margin [expr {[info exists ::routed_hold_margin] ? $::routed_hold_margin : 5}]
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -design_args {-case_ports} \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# Extraction drops the router's patches, which finish_route puts back.
puts "router markers left: [finish_route]"

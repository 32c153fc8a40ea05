# =============================================================================
# repair_design.tcl  laypnr buffering of nets under case analysis
# =============================================================================

# laypnr's repair leaves the nets of ports under set_case_analysis unbuffered
# unless they are named for it (RSZ-9702), which would leave scan_en with
# every scan flop as its load.
repair_design -case_ports

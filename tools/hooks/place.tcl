# =============================================================================
# place.tcl  laypnr report of late registers after placement
# =============================================================================

report_failing_paths -format tsv -max_count 200 -file $::env(BUILD_DIR)/reports/place.failing.tsv

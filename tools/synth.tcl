# =============================================================================
# synth.tcl  gatesyn netlist of one level at the slow corner
# =============================================================================

set level $::env(LEVEL)
set out   $::env(BUILD_DIR)

set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
# Standard cells first, since the first library sets the units; macros last.

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
if {$::env(DONT_USE) ne ""} {
    set_dont_use $::env(DONT_USE)
}

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------
# Registers keep their names and their stored polarity, and constant or equal
# ones stay, so that sign-off's register-by-register checks pair every flop of
# the RTL with one of the netlist.

# Top-level parameters and macros that the level's make file sets (NAME=VALUE)
set settings {}
foreach parameter $::env(PARAMETERS) {
    lappend settings -parameter $parameter
}
foreach define $::env(DEFINES) {
    lappend settings -define $define
}
read_rtl -top $::env(TOP) {*}$settings {*}$::env(RTL_FILES)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------

read_sdc -read_dir $::env(SDC_DIR) $::env(SDC)
synthesize

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

report_results                 > $out/reports/synth.summary
report_cell_usage              > $out/reports/synth.cells
report_estimate -path_count 4  > $out/reports/synth.estimate
report_checks -path_count 20   > $out/reports/synth.paths
write_register_record          $out/reports/synth.registers.tsv
write_netlist $out/synth.v

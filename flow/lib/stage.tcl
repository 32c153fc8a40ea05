# =============================================================================
# stage.tcl  reading, saving and reporting a level's stages
# =============================================================================

# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

# The synthesized netlist, with the kit and the macros' views
proc read_netlist {netlist} {
    foreach lef $::env(LEF_FILES) {
        read_lef $lef
    }
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $::env(TOP)
}

# A database saved by an earlier stage; it carries the LEF data itself
proc read_stage {database} {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
    read_db $database
}

# Constraints of the main mode and the platform's wire values
proc read_constraints {{sdc ""}} {
    if {$sdc eq ""} {
        set sdc $::env(SDC)
    }
    read_sdc $sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# -----------------------------------------------------------------------------
# Saving
# -----------------------------------------------------------------------------

proc save_stage {stage} {
    set base $::env(BUILD_DIR)/$stage
    write_def $base.def
    write_db  $base.odb
}

# -----------------------------------------------------------------------------
# Hooks
# -----------------------------------------------------------------------------
# Settings and reports that belong to one tool stand in the hooks folder, one
# file a step, and are sourced at that step if present.

proc run_hook {step} {
    set hook $::env(HOOKS_DIR)/$step.tcl
    if {[file exists $hook]} {
        puts "hook: $hook"
        uplevel #0 [list source $hook]
    }
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Worst setup and hold paths, slack totals and area, with a one-line summary
# that the run records quote
proc report_stage {stage} {
    set dir $::env(BUILD_DIR)/reports

    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $dir/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $dir/$stage.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.electrical.rpt
    report_cell_usage > $dir/$stage.cells.rpt

    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns  [worst_slack -min]
    set hold_tns  [total_negative_slack -min]

    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set taps 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            incr taps
            set cell_area [expr {$cell_area + $area}]
        } elseif {![$master isFiller]} {
            incr cells
            set cell_area [expr {$cell_area + $area}]
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

    set summary [open $dir/$stage.summary w]
    puts $summary [format "%-14s %s" stage $stage]
    puts $summary [format "%-14s %.1f ps" setup_wns $setup_wns]
    puts $summary [format "%-14s %.1f ps" setup_tns $setup_tns]
    puts $summary [format "%-14s %.1f ps" hold_wns $hold_wns]
    puts $summary [format "%-14s %.1f ps" hold_tns $hold_tns]
    puts $summary [format "%-14s %d" cells $cells]
    puts $summary [format "%-14s %d" taps $taps]
    puts $summary [format "%-14s %.1f %%" slvt_share [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $summary [format "%-14s %.1f um2" cell_area $cell_area]
    puts $summary [format "%-14s %.1f um2" macro_area $macro_area]
    puts $summary [format "%-14s %.1f um2" core_area $core_area]
    puts $summary [format "%-14s %.1f %%" utilization $utilization]
    close $summary
}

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
# Corners and modes
# -----------------------------------------------------------------------------
# Each corner has its own Liberty list in the environment. The kit's macros
# have one view, which serves every corner.

set ::corner_libraries {
    slow    LIB_FILES
    typical TYPICAL_LIB_FILES
    fast    FAST_LIB_FILES
}

# A saved database timed at the named corners (a subset of slow typical fast)
proc read_stage_corners {database corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $::env([dict get $::corner_libraries $corner]) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $database
}

# Both modes at every corner. The scenes of the functional mode take the
# corners' names, those of the shift mode shift_CORNER. Behind the clock tree
# (tree_built 1) the clocks are propagated, and the port budgets count from
# the registers' mean clock arrival.
proc read_modes {corners {tree_built 0}} {
    set ::clock_tree_built $tree_built
    read_sdc -mode func $::env(SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    foreach corner $corners {
        define_scene shift_$corner -mode shift -liberty $::env([dict get $::corner_libraries $corner])
    }
    if {$tree_built} {
        propagate_clocks
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# The constraints of both modes again, once the tree stands
proc reread_modes {} {
    set ::clock_tree_built 1
    read_sdc -mode func $::env(SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    propagate_clocks
}

# Runs a command with the ports that the constraints hold constant set free
# in every mode ({mode {port value ...} ...}), and holds them again after it.
# A net that a constant drives has no slew in the timer, so repairs would
# leave its tree (scan_en) with slews that sign-off, which times it as a
# plain net, finds over the limit. Paths from the freed ports stay untimed,
# as they are with the ports held.
proc with_ports_free {held command} {
    dict for {mode ports} $held {
        set_mode $mode
        dict for {port value} $ports {
            unset_case_analysis [get_ports $port]
            set_false_path -from [get_ports $port]
        }
    }
    set_mode func
    uplevel 1 $command
    dict for {mode ports} $held {
        set_mode $mode
        dict for {port value} $ports {
            unset_path_exceptions -from [get_ports $port]
            set_case_analysis $value [get_ports $port]
        }
    }
    set_mode func
}

proc propagate_clocks {} {
    foreach mode {func shift} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode func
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
    set scenes [lmap scene [sta::scenes] { $scene name }]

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

    # Hold buffers, as the repair names them, against the cells without taps
    set hold_count 0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            set master [$inst getMaster]
            incr hold_count
            set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set master [$inst getMaster]
            set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set logic_area [expr {$cell_area - $tap_area}]

    set summary [open $dir/$stage.summary w]
    puts $summary [format "%-14s %s" stage $stage]
    puts $summary [format "%-14s %.1f ps" setup_wns $setup_wns]
    puts $summary [format "%-14s %.1f ps" setup_tns $setup_tns]
    puts $summary [format "%-14s %.1f ps" hold_wns $hold_wns]
    puts $summary [format "%-14s %.1f ps" hold_tns $hold_tns]
    if {[llength $scenes] > 1} {
        foreach scene $scenes {
            puts $summary [format "%-14s setup %.1f ps, TNS %.1f ps, hold %.1f ps, TNS %.1f ps" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
        }
    }
    puts $summary [format "%-14s %d" cells $cells]
    puts $summary [format "%-14s %d" taps $taps]
    puts $summary [format "%-14s %.1f %%" slvt_share [expr {100.0 * $slvt / max($cells, 1)}]]
    puts $summary [format "%-14s %.1f um2" cell_area $cell_area]
    puts $summary [format "%-14s %.1f um2" macro_area $macro_area]
    puts $summary [format "%-14s %.1f um2" core_area $core_area]
    puts $summary [format "%-14s %.1f %%" utilization $utilization]
    puts $summary [format "%-14s %d, %.1f um2, %.2f %% of cell area" hold_buffers $hold_count $hold_area \
        [expr {100.0 * $hold_area / $logic_area}]]
    close $summary
}

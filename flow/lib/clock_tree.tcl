# =============================================================================
# clock_tree.tcl  clock arrival figures and trunk flavour of a built tree
# =============================================================================

# -----------------------------------------------------------------------------
# Arrivals
# -----------------------------------------------------------------------------
# A sink's arrival is the midpoint of its early and late arrival with the
# constraints' derates, as sign-off takes it. Clock gates are no sinks.

# {flops PINS macros PINS}: the clock pins of the registers and macros
proc clock_sinks {} {
    set flops  {}
    set macros {}
    foreach pin [all_registers -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_clock_gate]} {
            continue
        }
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            lappend macros $pin
        } else {
            lappend flops $pin
        }
    }
    list flops $flops macros $macros
}

# {early late} of the rising clock at a pin in one scene, or nothing
proc pin_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# {count earliest min mean max latest} over the pins, every $step-th of them
proc arrival_figures {pins scene {step 1}} {
    set early {}
    set late {}
    set middle {}
    set index 0
    foreach pin $pins {
        if {[incr index] % $step} {
            continue
        }
        set times [pin_arrival $pin $scene]
        if {[llength $times]} {
            lassign $times min max
            lappend early $min
            lappend late $max
            lappend middle [expr {($min + $max) / 2}]
        }
    }
    if {![llength $middle]} {
        return {}
    }
    list [llength $middle] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$middle] \
        [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] [tcl::mathfunc::max {*}$middle] \
        [tcl::mathfunc::max {*}$late]
}

# Arrivals at the flops and the macros, scene by scene, into reports/STAGE.clock.
# Spread is that of the midpoints; earliest and latest are the early and late
# arrivals themselves, without credit for the shared part of the tree.
proc report_clock_arrivals {stage scenes} {
    set sinks [clock_sinks]
    set report [open $::env(BUILD_DIR)/reports/$stage.clock w]
    puts $report [format "%-12s %-7s %6s %8s %8s %8s %8s %8s %8s" \
        scene sinks count earliest min mean max latest spread]
    foreach scene $scenes {
        foreach kind {flops macros all} {
            if {$kind eq "all"} {
                set pins [concat [dict get $sinks flops] [dict get $sinks macros]]
            } else {
                set pins [dict get $sinks $kind]
            }
            set figures [arrival_figures $pins $scene]
            if {![llength $figures]} {
                continue
            }
            lassign $figures count earliest min mean max latest
            puts $report [format "%-12s %-7s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
                $scene $kind $count $earliest $min $mean $max $latest [expr {$max - $min}]]
        }
    }
    close $report
}

# -----------------------------------------------------------------------------
# Insertion delay by flavour
# -----------------------------------------------------------------------------
# The trunk is the levels of buffers from the root down to the first level
# that holds anything else, so every sink passes one buffer of each level. The
# leaves are the buffers that drive sinks. Changing the threshold voltage of a
# whole trunk level, or of all leaves, moves every sink nearly alike, and
# needs no new wires on a routed design, since the flavours share their
# layout's pins.

proc trunk_levels {net} {
    set levels {}
    set nets [list $net]
    while {[llength $nets]} {
        set level {}
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![get_property [get_cells [$inst getName]] is_buffer]} {
                    return $levels
                }
                lappend level $inst
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        lappend levels $level
        set nets $next
    }
    return $levels
}

proc leaf_buffers {} {
    set block [ord::get_db_block]
    set leaves {}
    foreach {kind pins} [clock_sinks] {
        foreach pin $pins {
            set driver [get_pins -of_objects [$pin net] -filter "direction == output"]
            if {[llength $driver] == 1 && [get_property [$driver instance] is_buffer]} {
                dict set leaves [$block findInst [get_full_name [$driver instance]]] 1
            }
        }
    }
    dict keys $leaves
}

# Each cell takes the flavour suffix given (R, L or SL)
proc set_flavour {insts flavour} {
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        regsub {_(R|L|SL)$} $master _$flavour name
        if {$name ne $master} {
            $inst swapMaster [[ord::get_db] findMaster $name]
        }
    }
}

# Tries the leaves in LVT or SLVT and each of the trunk's first four levels in
# SLVT, LVT or RVT, and keeps the choice whose figure lies nearest $target:
# the flops' mean arrival (mean) or the middle of the range of all sinks
# (centre), at the scene named. A choice moves every sink nearly alike, so it
# is judged by the shift of every seventh flop from the figure of the tree as
# it stands. Returns the gap to the target.
proc tune_insertion {levels leaves target scene figure} {
    set sinks [clock_sinks]
    set flops [dict get $sinks flops]
    set levels [lrange $levels 0 3]

    lassign [arrival_figures [concat {*}[dict values $sinks]] $scene] found earliest min mean max
    set start [expr {$figure eq "mean" ? [lindex [arrival_figures $flops $scene] 3] : ($min + $max) / 2}]
    set sample_start [lindex [arrival_figures $flops $scene 7] 3]

    # Every assignment of a flavour to each trunk level
    set assignments {{}}
    foreach level $levels {
        set longer {}
        foreach assignment $assignments {
            foreach flavour {SL L R} {
                lappend longer [concat $assignment $flavour]
            }
        }
        set assignments $longer
    }

    set choices {}
    foreach leaf_flavour {L SL} {
        set_flavour $leaves $leaf_flavour
        foreach flavours $assignments {
            foreach level $levels level_flavour $flavours {
                set_flavour $level $level_flavour
            }
            set value [expr {$start + [lindex [arrival_figures $flops $scene 7] 3] - $sample_start}]
            lappend choices [list [expr {abs($value - $target)}] $leaf_flavour $flavours]
        }
    }
    lassign [lindex [lsort -real -index 0 $choices] 0] gap leaf_flavour flavours
    set_flavour $leaves $leaf_flavour
    foreach level $levels level_flavour $flavours {
        set_flavour $level $level_flavour
    }

    lassign [arrival_figures [concat {*}[dict values $sinks]] $scene] found earliest min mean max
    set value [expr {$figure eq "mean" ? [lindex [arrival_figures $flops $scene] 3] : ($min + $max) / 2}]
    puts [format "insertion: trunk %s, leaves %s, %s %.1f ps against %.1f ps, sinks %.1f to %.1f ps" \
        $flavours $leaf_flavour $figure $value $target $min $max]
    expr {abs($value - $target)}
}

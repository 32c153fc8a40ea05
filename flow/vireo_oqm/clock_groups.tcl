# =============================================================================
# clock_groups.tcl  vireo_oqm clock sinks by branch and their arrivals
# =============================================================================

# -----------------------------------------------------------------------------
# Bank insertion
# -----------------------------------------------------------------------------

# {min max} clock tree path of a macro's clock pin at an input slew, in the
# Liberty's time unit
proc clock_tree_path {liberty pin slew} {
    set file [open $liberty]
    set text [read $file]
    close $file
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        set start [string first "pin($pin)" $text]
    }
    if {$start < 0} {
        error "$liberty has no pin $pin"
    }
    set times {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
            error "$liberty gives no ${kind}_clock_tree_path at pin $pin"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
        regexp $pattern $text -> index
        set index  [split $index ,]
        set values [split $values ,]
        set time [lindex $values end]
        for {set k 1} {$k < [llength $index]} {incr k} {
            set x0 [lindex $index $k-1]
            set x1 [lindex $index $k]
            if {$slew <= $x1} {
                set y0 [lindex $values $k-1]
                set y1 [lindex $values $k]
                set time [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend times $time
    }
    return $times
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
# The clock network is walked from a net through buffers. Registers and
# macros below it are its sinks; a clock gate starts a group of its own.

# {sinks PINS gates INSTS}: STA clock pin names and odb gate instances below a net
proc sinks_below {net} {
    set sinks {}
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[[$inst getMaster] isBlock]} {
                lappend sinks $name/[[$iterm getMTerm] getName]
                continue
            }
            set cell [get_cells $name]
            if {[get_property $cell is_buffer]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[get_property $cell is_clock_gate]} {
                lappend gates $inst
            } elseif {[get_property $cell is_sequential]} {
                lappend sinks $name/[[$iterm getMTerm] getName]
            }
        }
    }
    list sinks $sinks gates $gates
}

# {LABEL PINS ...}: the top's own registers, those behind each gate, each
# bank's boundary registers, the SRAMs and ctl_clk's registers, found from
# the roots that the clock stage named
proc clock_groups {} {
    set block [ord::get_db_block]
    set groups {}
    set top [sinks_below [[[$block findInst clock_top] findITerm Y] getNet]]
    set registers {}
    set srams {}
    foreach pin [dict get $top sinks] {
        if {[[[$block findInst [file dirname $pin]] getMaster] isBlock]} {
            lappend srams $pin
        } else {
            lappend registers $pin
        }
    }
    lappend groups "top registers" $registers
    foreach inst [$block getInsts] {
        if {![string match clock_gate_* [$inst getName]]} {
            continue
        }
        foreach gate [dict get [sinks_below [[$inst findITerm Y] getNet]] gates] {
            set below [sinks_below [[$gate findITerm GCLK] getNet]]
            lappend groups "behind [$gate getName]" [dict get $below sinks]
        }
    }
    foreach bank [bank_names] {
        set root [$block findInst clock_${bank}_boundary]
        lappend groups "$bank boundary" [dict get [sinks_below [[$root findITerm Y] getNet]] sinks]
    }
    foreach inst [$block getInsts] {
        if {[string match clock_sram_* [$inst getName]]} {
            lappend srams {*}[dict get [sinks_below [[$inst findITerm Y] getNet]] sinks]
        }
    }
    lappend groups SRAMs [lsort -unique $srams]
    lappend groups ctl_clk [dict get [sinks_below [$block findNet ctl_clk]] sinks]
    return $groups
}

proc bank_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "oqm_bank"} {
            lappend names [$inst getName]
        }
    }
    lsort $names
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------
# Midpoints of early and late arrival, as sign-off takes them, by group and
# scene, with each bank's registers taken as its pin's arrival plus the range
# of its Liberty's clock tree paths at that corner.

proc report_clock_groups {stage scenes} {
    set report [open $::env(BUILD_DIR)/reports/$stage.latency w]
    puts $report [format "%-8s %-48s %6s %8s %8s %8s %8s %8s" scene group count earliest min mean max latest]
    set groups [clock_groups]
    foreach scene $scenes {
        foreach {label pins} $groups {
            set figures [arrival_figures [get_pins $pins] $scene]
            if {![llength $figures]} {
                continue
            }
            lassign $figures count earliest min mean max latest
            puts $report [format "%-8s %-48s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" \
                $scene $label $count $earliest $min $mean $max $latest]
        }
        set liberty [lsearch -inline -glob $::env([dict get $::corner_libraries $scene]) */oqm_bank*.lib]
        foreach bank [bank_names] {
            set pin [get_pins $bank/clk]
            lassign [pin_arrival $pin $scene] early late
            set middle [expr {($early + $late) / 2}]
            lassign [clock_tree_path $liberty clk [get_property $pin slew_max_rise]] inside_min inside_max
            puts $report [format "%-8s %-48s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" \
                $scene "$bank clock pin" 1 $early $middle $middle $middle $late]
            puts $report [format "%-8s %-48s %6s %8.1f %8s %8s %8s %8.1f" \
                $scene "$bank registers, by its Liberty" - [expr {$early + $inside_min}] - - - \
                [expr {$late + $inside_max}]]
        }
    }
    close $report
}

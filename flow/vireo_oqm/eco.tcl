# =============================================================================
# eco.tcl  vireo_oqm clock arrivals of the top's outlying registers
# =============================================================================
# On the routed top, flat timing (scripts/flat_timing.tcl, slow corner) read
# 129.1 ps of skew against 120 (runs/flat_timing.rst). Its extremes were the
# top's own registers: 32 counter registers behind one clock gate of the
# control block, late at up to 616.1 ps, and about 260 registers of the
# move-in pool, the work-add input, the crossbar and the control block, early
# from 480.8 ps. The banks' own registers and SRAMs, which the top cannot
# move, spanned 486.4 ps (u_bank3's earliest, early arrival) to 606.1 ps
# (u_bank2's latest SRAM clock pin, late arrival) in that run. With every
# sink of the top inside a window a little within that span, flat skew is at
# most the span less the shared trunk's credit (6.2 ps), about 113.5 ps.
#
# The stage changes cell flavours alone (SLVT, LVT, RVT), whose layouts have
# the same pins, so the routed wires stay as they are:
#   - the clock cells above a late group, nearest the group first, take
#     faster flavours while the group is late;
#   - the leaf buffer of an early register, or failing that the buffer
#     ahead of it, takes a slower flavour while the register is early;
#   - the buffers that drive a bank's clock pin alone step towards 300 ps;
#   - cells of input port paths under 35 ps take SLVT;
#   - cells of the paths that sign-off read under 10 ps take SLVT.
# A change is kept only if the sinks below the cell come nearer the window
# and none leaves it, and the worst setup and hold slack of every scene stay
# at or above the lesser of their value before the stage and a floor of 12 ps.
# The report lists every change and any sink still outside the window; flat
# timing judges the result.

source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/clock_tree.tcl

set corners {slow fast}
read_stage_corners $::env(STAGE_INPUT) $corners
read_modes $corners 1
source $::env(LEVEL_DIR)/setup.tcl
read_spef $::env(BUILD_DIR)/route.spef

set block [ord::get_db_block]

# Window of the top's clock sinks at the slow corner, ps
set early_floor  488.0
set late_ceiling 604.0
# Least slack that a change may leave where a scene had more, ps. Sign-off's
# timing of the routed top reads up to 7 ps less than the flow's on the
# input paths into the work-add queue, so the floor keeps that much beyond 5.
set slack_floor  12.0

# -----------------------------------------------------------------------------
# Sinks and the tree above them
# -----------------------------------------------------------------------------

# Clock pins of the top's own registers and SRAMs on clk; the banks' clock
# pins lead into their own trees, and clock gates are no sinks
set sink_set [dict create]
foreach pin [all_registers -clock_pins -rise_clock clk] {
    set cell [$pin instance]
    if {[get_property $cell is_clock_gate] || [get_property $cell ref_name] eq "oqm_bank"} {
        continue
    }
    dict set sink_set [get_full_name $pin] 1
}
set sinks [dict keys $sink_set]
if {![llength $sinks]} {
    error "eco: no clock sink of clk found at the top"
}

# {early late} of a sink at the slow corner
proc slow_arrival {pin} {
    set times [pin_arrival [get_pins $pin] slow]
    if {![llength $times]} {
        error "eco: no arrival at $pin"
    }
    return $times
}

# Name of the cell that drives the net of a pin, or "" where none does
proc driver_of {pin} {
    set driver [get_pins -quiet -of_objects [[get_pins $pin] net] -filter "direction == output"]
    if {[llength $driver] != 1} {
        return ""
    }
    get_full_name [$driver instance]
}

# Clock input pin of a clock cell (a buffer's A, a gate's CLK)
proc clock_input {cell} {
    set inputs [get_pins -of_objects [get_cells $cell] -filter "direction == input"]
    foreach pin $inputs {
        if {[get_property $pin is_clock]} {
            return [get_full_name $pin]
        }
    }
    get_full_name [lindex $inputs 0]
}

# Clock pins of the top's sinks below a cell, through buffers and gates
proc sinks_below {cell} {
    set found {}
    set outs [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
    set nets [lmap out $outs { $out net }]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $pin]
            set inst [$pin instance]
            if {[dict exists $::sink_set $name]} {
                lappend found $name
            } elseif {[get_property $inst is_buffer] ||
                      ([get_property $inst is_clock_gate] && [get_property $pin is_clock])} {
                foreach out [get_pins -of_objects $inst -filter "direction == output"] {
                    lappend nets [$out net]
                }
            }
        }
    }
    return $found
}

# {early_min late_max} over sinks
proc window_of {pins} {
    set early inf
    set late -inf
    foreach pin $pins {
        lassign [slow_arrival $pin] e l
        set early [expr {min($early, $e)}]
        set late  [expr {max($late, $l)}]
    }
    list $early $late
}

# How far a set of sinks lies outside the window, ps (0 inside it)
proc outside {pins} {
    lassign [window_of $pins] early late
    expr {max(0.0, $::early_floor - $early) + max(0.0, $late - $::late_ceiling)}
}

# -----------------------------------------------------------------------------
# Slack guard
# -----------------------------------------------------------------------------

proc scene_slacks {} {
    set result [dict create]
    foreach scene [lmap scene [sta::scenes] { $scene name }] {
        dict set result $scene [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return $result
}

set slacks_before [scene_slacks]

proc slacks_held {} {
    dict for {scene slacks} [scene_slacks] {
        lassign $slacks setup hold
        lassign [dict get $::slacks_before $scene] setup0 hold0
        if {$setup < min($setup0, $::slack_floor) || $hold < min($hold0, $::slack_floor)} {
            return 0
        }
    }
    return 1
}

# -----------------------------------------------------------------------------
# Flavour steps
# -----------------------------------------------------------------------------

proc flavour_of {cell} {
    set master [[[ord::get_db_block] findInst $cell] getMaster]
    if {[regexp {_(R|L|SL)$} [$master getName] -> flavour]} {
        return $flavour
    }
    return ""
}

proc set_cell_flavour {cell flavour} {
    set_flavour [list [[ord::get_db_block] findInst $cell]] $flavour
}

set faster_flavour {R L L SL}
set slower_flavour {SL L L R}

set changes {}

# Steps a cell's flavour towards $direction (faster or slower) while that
# brings its sinks nearer the window, keeps them all out of the far side and
# holds the slacks. The clock stage's own cells (trunk, branches, roots and
# pads) are kept as built. Returns 1 if the cell changed.
proc step_cell {cell direction} {
    if {[[[ord::get_db_block] findInst $cell] isDoNotTouch]} {
        return 0
    }
    set steps [dict create {*}[set ::${direction}_flavour]]
    set below [sinks_below $cell]
    if {![llength $below]} {
        return 0
    }
    set changed 0
    while {1} {
        set from [flavour_of $cell]
        if {![dict exists $steps $from]} {
            break
        }
        set to [dict get $steps $from]
        set before [outside $below]
        set_cell_flavour $cell $to
        set after [outside $below]
        if {$after < $before - 0.05 && [slacks_held]} {
            lappend ::changes [list $cell $from $to [llength $below] $before $after]
            set changed 1
            if {$after == 0.0} {
                break
            }
        } else {
            set_cell_flavour $cell $from
            break
        }
    }
    return $changed
}

# -----------------------------------------------------------------------------
# Late sinks: the cells above them, nearest first, up to six levels
# -----------------------------------------------------------------------------

set outside_before [window_of $sinks]
set late {}
set early {}
foreach pin $sinks {
    lassign [slow_arrival $pin] e l
    if {$l > $late_ceiling} {
        lappend late $pin
    }
    if {$e < $early_floor} {
        lappend early $pin
    }
}
set late_count [llength $late]
set early_count [llength $early]

set tried [dict create]
foreach pin $late {
    set cell [driver_of $pin]
    for {set level 0} {$level < 6 && $cell ne "" && ![dict exists $tried $cell]} {incr level} {
        dict set tried $cell 1
        if {[lindex [slow_arrival $pin] 1] <= $late_ceiling} {
            break
        }
        step_cell $cell faster
        set cell [driver_of [clock_input $cell]]
    }
}

# -----------------------------------------------------------------------------
# Early sinks: the leaf buffer, then the buffer ahead of it
# -----------------------------------------------------------------------------

set tried [dict create]
foreach pin $early {
    set cell [driver_of $pin]
    for {set level 0} {$level < 2 && $cell ne "" && ![dict exists $tried $cell]} {incr level} {
        dict set tried $cell 1
        if {[lindex [slow_arrival $pin] 0] >= $early_floor} {
            break
        }
        step_cell $cell slower
        set cell [driver_of [clock_input $cell]]
    }
}

# -----------------------------------------------------------------------------
# Bank clock pins
# -----------------------------------------------------------------------------
# The clock stage aims each bank's clock pin on placement estimates, and
# routing brings it 3 to 13 ps later, past the window of 300 +/- 10 ps at
# worst. On the routed wires the buffers that drive one pin alone (the
# branch's end and its pads) step flavour, one step at a time and the best
# step that holds the slacks first, while the pin comes nearer 300 ps. These
# are clock stage cells, so each is freed for the swap and kept again.
set pin_centre 300.0
set pin_window 10.0
set pin_changes {}
set pin_before [dict create]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "oqm_bank"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort $banks]

proc pin_arrival_middle {bank} {
    lassign [slow_arrival $bank/clk] early late
    expr {($early + $late) / 2}
}

# Cells from the pin back to the first net that feeds anything else, none
# where the pin's own net feeds other sinks
proc pin_chain {bank} {
    set chain {}
    set loads [get_pins -quiet -of_objects [[get_pins $bank/clk] net] -filter "direction == input"]
    if {[llength $loads] != 1} {
        return {}
    }
    set cell [driver_of $bank/clk]
    while {$cell ne "" && [get_property [get_cells $cell] is_buffer]} {
        lappend chain $cell
        set input [clock_input $cell]
        set loads [get_pins -quiet -of_objects [[get_pins $input] net] -filter "direction == input"]
        if {[llength $loads] != 1} {
            break
        }
        set cell [driver_of $input]
    }
    return $chain
}

proc set_clock_cell_flavour {cell flavour} {
    set inst [[ord::get_db_block] findInst $cell]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set_flavour [list $inst] $flavour
    $inst setDoNotTouch $kept
}

foreach bank $banks {
    set arrival [pin_arrival_middle $bank]
    dict set pin_before $bank $arrival
    set chain [pin_chain $bank]
    if {![llength $chain]} {
        error "eco: $bank/clk has no driver of its own"
    }
    set direction [expr {$arrival > $pin_centre ? "faster" : "slower"}]
    set steps [dict create {*}[set ${direction}_flavour]]
    while {abs($arrival - $pin_centre) > 1.0} {
        set steps_found {}
        foreach cell $chain {
            set from [flavour_of $cell]
            if {![dict exists $steps $from]} {
                continue
            }
            set to [dict get $steps $from]
            set_clock_cell_flavour $cell $to
            set found [pin_arrival_middle $bank]
            set_clock_cell_flavour $cell $from
            if {abs($found - $pin_centre) < abs($arrival - $pin_centre) - 0.05} {
                lappend steps_found [list [expr {abs($found - $pin_centre)}] $cell $from $to $found]
            }
        }
        set taken 0
        foreach step [lsort -real -index 0 $steps_found] {
            lassign $step distance cell from to found
            set_clock_cell_flavour $cell $to
            if {[slacks_held]} {
                lappend pin_changes [list $bank $cell $from $to $arrival $found]
                set arrival $found
                set taken 1
                break
            }
            set_clock_cell_flavour $cell $from
        }
        if {!$taken} {
            break
        }
    }
}

# -----------------------------------------------------------------------------
# Input port paths
# -----------------------------------------------------------------------------
# Sign-off counts the port budgets from a register at the mean clock arrival
# under its own via resistances, and its wires are slower. On one build it
# read cc1_data[29] into u_cc_in at -9.5 ps where this stage read +20.5 ps,
# 30 ps less. The cells of an input path below the port floor (hold buffers
# aside) take SLVT, slowest flavour first, while the path gains and the
# slacks hold.
set port_floor   35.0
set port_changes {}

proc slow_setup_slack {pin} {
    set found [find_timing_paths -to [get_pins $pin] -path_delay max -scene slow]
    if {![llength $found]} {
        return inf
    }
    get_property [lindex $found 0] slack
}

set port_paths [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 5000 \
    -endpoint_path_count 1 -slack_max $port_floor -sort_by_slack -scene slow]
set port_count [llength $port_paths]
foreach path_end $port_paths {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [slow_setup_slack $endpoint]
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_full_name [$pin instance]]
        if {$cell in $cells || [string match hold* $cell]} {
            continue
        }
        set inst [$block findInst $cell]
        if {[$inst isDoNotTouch] || [get_property [get_cells $cell] is_sequential]} {
            continue
        }
        lappend cells $cell
    }
    foreach flavour {R L} {
        foreach cell $cells {
            if {$slack >= $port_floor} {
                break
            }
            if {[flavour_of $cell] ne $flavour} {
                continue
            }
            set_cell_flavour $cell SL
            set after [slow_setup_slack $endpoint]
            if {$after > $slack + 0.5 && [slacks_held]} {
                lappend port_changes [list $cell $flavour SL $endpoint $slack $after]
                set slack $after
            } else {
                set_cell_flavour $cell $flavour
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Sign-off's setup misses
# -----------------------------------------------------------------------------
# Sign-off reads long wires slower than this stage: on the build of 650e094
# it read u_core_table.core[22].tag[0] at -4.8 ps where this stage read
# +23.1 ps. The endpoints that sign-off read under 10 ps are listed, with
# the picoseconds they lack, in eco_endpoints.txt (scripts/eco_endpoints.py
# writes it from sign-off's timing run). The cells of each one's worst path
# take SLVT, slowest flavour first, until the path has gained that much,
# while each swap gains and the slacks hold.
set miss_changes {}
set miss_short {}
set list [open $::env(LEVEL_DIR)/eco_endpoints.txt]
foreach line [split [read $list] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    lassign $line endpoint gain
    if {![string is double -strict $gain] || ![llength [get_pins -quiet $endpoint]]} {
        error "eco: unread line in eco_endpoints.txt: $line"
    }
    set start [slow_setup_slack $endpoint]
    set slack $start
    set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -scene slow] 0]
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port]} {
            continue
        }
        set cell [get_full_name [$pin instance]]
        if {$cell in $cells || [string match hold* $cell]} {
            continue
        }
        # the clock network stays as built
        set inst [$block findInst $cell]
        set clock_cell 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clock_cell 1
            }
        }
        if {$clock_cell || [$inst isDoNotTouch]} {
            continue
        }
        lappend cells $cell
    }
    foreach flavour {R L} {
        foreach cell $cells {
            if {$slack >= $start + $gain} {
                break
            }
            if {[flavour_of $cell] ne $flavour} {
                continue
            }
            set_cell_flavour $cell SL
            set after [slow_setup_slack $endpoint]
            if {$after > $slack + 0.5 && [slacks_held]} {
                lappend miss_changes [list $cell $flavour SL $endpoint $slack $after]
                set slack $after
            } else {
                set_cell_flavour $cell $flavour
            }
        }
    }
    if {$slack < $start + $gain} {
        lappend miss_short [format "%s gained %.1f of %.1f ps" $endpoint [expr {$slack - $start}] $gain]
    }
}
close $list

# -----------------------------------------------------------------------------
# Report and database
# -----------------------------------------------------------------------------

set left {}
foreach pin $sinks {
    lassign [slow_arrival $pin] e l
    if {$e < $early_floor - 0.05 || $l > $late_ceiling + 0.05} {
        lappend left [format "%s %.1f %.1f" $pin $e $l]
    }
}

set report [open $::env(BUILD_DIR)/reports/eco.rpt w]
puts $report [format "window at the slow corner: early arrival from %.1f ps, late arrival to %.1f ps" \
    $early_floor $late_ceiling]
puts $report [format "top sinks on clk: %d; before the stage %d late and %d early, range %.1f to %.1f ps" \
    [llength $sinks] $late_count $early_count {*}$outside_before]
puts $report "changes (cell, flavour from, to, sinks below, ps outside the window before and after):"
foreach change $changes {
    puts $report [format "  %s %s %s %d %.1f %.1f" {*}$change]
}
puts $report [format "input paths under %.1f ps at the slow corner: %d; changes (cell, flavour from, to, endpoint, ps before and after):" \
    $port_floor $port_count]
foreach change $port_changes {
    puts $report [format "  %s %s %s %s %.1f %.1f" {*}$change]
}
puts $report "sign-off's setup misses; changes (cell, flavour from, to, endpoint, ps before and after):"
foreach change $miss_changes {
    puts $report [format "  %s %s %s %s %.1f %.1f" {*}$change]
}
foreach line $miss_short {
    puts $report "  short: $line"
}
puts $report [format "after the stage: range %.1f to %.1f ps, %d sinks outside the window" \
    {*}[window_of $sinks] [llength $left]]
foreach line [lrange $left 0 49] {
    puts $report "  $line"
}
puts $report [format "bank clock pins at the slow corner, window %.1f +/- %.1f ps; changes (bank, cell, flavour from, to, ps before and after):" \
    $pin_centre $pin_window]
foreach change $pin_changes {
    puts $report [format "  %s %s %s %s %.1f %.1f" {*}$change]
}
set pins_outside 0
foreach bank $banks {
    set arrival [pin_arrival_middle $bank]
    if {abs($arrival - $pin_centre) > $pin_window} {
        incr pins_outside
    }
    puts $report [format "  %s pin %.1f ps, was %.1f ps" $bank $arrival [dict get $pin_before $bank]]
}
puts $report "worst slack by scene, setup and hold, before and after:"
set slacks_after [scene_slacks]
dict for {scene slacks} $slacks_before {
    puts $report [format "  %-12s %8.1f %8.1f   %8.1f %8.1f" $scene {*}$slacks {*}[dict get $slacks_after $scene]]
}
close $report

save_stage eco
puts "eco: [llength $changes] clock flavour changes, [llength $port_changes] on input paths, [llength $pin_changes] at bank pins, [llength $miss_changes] for sign-off's misses, [llength $left] top sinks outside the window, $pins_outside bank pins outside theirs"

# =============================================================================
# clock.tcl  oqm_bank clock tree and timing repair in both modes
# =============================================================================

source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/clock_tree.tcl

set corners {slow fast}
read_stage_corners $::env(STAGE_INPUT) $corners
read_modes $corners 0
source $::env(LEVEL_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# SRAM clock pins off the tree
# -----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, balanced apart from
# the flops. Their clock pins leave the clock net here and join the register
# tree once it stands.

set clock_net [$block findNet clk]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}

# -----------------------------------------------------------------------------
# Register tree
# -----------------------------------------------------------------------------
# LVT buffers. An RVT tree of the same shape reached the flops at 296 ps, past
# the window of 250 +/- 15 ps, since each of its eight levels takes about 40 ps
# at the slow corner. No skew is spent on purpose, so that the flops stay in
# the window.

set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_L {*}$clock_tree_options

# -----------------------------------------------------------------------------
# Insertion delay
# -----------------------------------------------------------------------------
# The tree's depth sets its insertion in steps of about 25 ps. The flavour of
# its trunk levels and of its leaves sets the rest (4 to 8 ps a level, 6 ps
# for the leaves), and a pad buffer goes ahead of the root where even an RVT
# trunk leaves the flops early. The flops' mean aims at 255 ps, since routing
# took 4 to 6 ps off this estimate in every run so far; the routing stage
# centres the routed tree on 250 ps.

set insertion_target 255.0

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set levels [trunk_levels $clock_net]
set leaves [leaf_buffers]
set gap [tune_insertion $levels $leaves $insertion_target slow mean]

if {$gap > 8} {
    set root [lindex $levels 0 0]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [get_pins [$root getName]/A]] \
        -buffer_name clock_pad -net_name clock_pad_out
    set pad [get_cells clock_pad*]
    set best {}
    foreach size {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L} {
        replace_cell $pad $size
        set gap [tune_insertion $levels $leaves $insertion_target slow mean]
        if {![llength $best] || $gap < [lindex $best 0]} {
            set best [list $gap $size]
        }
    }
    replace_cell $pad [lindex $best 1]
    tune_insertion $levels $leaves $insertion_target slow mean
    puts "clock pad [lindex $best 1]"
}

# -----------------------------------------------------------------------------
# SRAM clock pins on the register tree
# -----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside the leaf buffer of flops nearest
# its clock pin, fed from the same net, so that it arrives with those flops.
# Only leaves that no clock gate feeds qualify, since the SRAMs run on the
# free clock. Of the sizes tried, the one that brings the SRAM nearest the
# mean arrival of the flops stays.

# Buffers of the free tree whose output reaches flop clock pins: {inst x y}
proc free_leaf_buffers {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [get_cells [$inst getName]]
            if {[get_property $cell is_buffer]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate]} {
                incr flops
            }
        }
        set driver [$net getFirstOutput]
        if {$flops > 0 && $driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] x y
            lappend leaves [list [$driver getInst] $x $y]
        }
    }
    return $leaves
}

set leaves [free_leaf_buffers $clock_net]
set sram_buffers {}
foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set distance inf
    foreach leaf $leaves {
        lassign $leaf inst x y
        set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $inst
        }
    }

    set name [$sram getName]
    regsub -all {[^A-Za-z0-9]+} $name _ label
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] clock_sram_$label]
    set net [odb::dbNet_create $block clock_sram_${label}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # In the row just above the macro, at its clock pin
    $buffer setLocation [expr {round($pin_x)}] [expr {[[$sram getBBox] yMax] + round(1.5 * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend sram_buffers [list $buffer $name]
    puts [format "%s: clock beside %s, %.1f um from its pin" $name [$nearest getName] [expr {$distance / $dbu}]]
}
global_connect
detailed_placement

estimate_parasitics -placement
lassign [arrival_figures [dict get [clock_sinks] flops] slow] count earliest min flop_mean
set sram_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
foreach pair $sram_buffers {
    lassign $pair buffer name
    set pin [get_pins $name/clk]
    set best ""
    set best_gap inf
    foreach size $sram_sizes {
        $buffer swapMaster [$db findMaster $size]
        lassign [pin_arrival $pin slow] early late
        set gap [expr {($early + $late) / 2 - $flop_mean}]
        if {abs($gap) < abs($best_gap)} {
            set best_gap $gap
            set best $size
        }
    }
    $buffer swapMaster [$db findMaster $best]
    puts [format "%s: %s, %+.1f ps from the flops' mean of %.1f ps" $name $best $best_gap $flop_mean]
}
detailed_placement
estimate_parasitics -placement
report_clock_arrivals clock_tree {slow fast}

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------

reread_modes
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair in both modes at both corners
# -----------------------------------------------------------------------------
# Hold is repaired 5 ps past zero, since flat timing across both levels read
# hold inside a block 4 to 6 ps worse than the block alone.

with_ports_free $held_ports {
    repair_design -slew_margin 10
}
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage clock
report_clock_arrivals clock $corners
report_cts -out_file $::env(BUILD_DIR)/reports/clock.tree
save_stage clock

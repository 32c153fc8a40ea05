# =============================================================================
# clock.tcl  vireo_oqm clock trunk, bank branches, trees and repair
# =============================================================================

source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/clock_tree.tcl
source $::env(LEVEL_DIR)/clock_groups.tcl

set corners {slow fast}
read_stage_corners $::env(STAGE_INPUT) $corners
read_modes $corners 0
source $::env(LEVEL_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Places
# -----------------------------------------------------------------------------

proc um {value} {
    expr {double($value) / $::dbu}
}

proc dbu {value} {
    expr {round($value * $::dbu)}
}

set clock_net [$block findNet clk]
set port_box  [[$block findBTerm clk] getBBox]
set entry_x  [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# Banks and SRAMs, by master
set banks {}
set srams {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq "oqm_bank"} {
        lappend banks $inst
    } else {
        lappend srams $inst
    }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
    error "expected four banks, found [llength $banks]"
}

# The middle band lies between the lower banks' north edge and the upper
# bank's south edge, from the core's west edge to the notch.
set lower_top    0
set upper_bottom inf
foreach bank $banks {
    set box [$bank getBBox]
    lassign [[$bank findITerm clk] getAvgXY] found pin_x pin_y
    dict set bank_pin [$bank getName] [list [um $pin_x] [um $pin_y]]
    if {[$bank getOrient] eq "R0"} {
        set lower_top [expr {max($lower_top, [um [$box yMax]])}]
    } else {
        set upper_bottom [expr {min($upper_bottom, [um [$box yMin]])}]
    }
}
set core     [$block getCoreArea]
set band_x0  [expr {[um [$core xMin]] + 2.0}]
set die_top  0
foreach point [[$block getDieAreaPolygon] getPoints] {
    set die_top [expr {max($die_top, [lindex $point 1])}]
}
set notch_x 0
foreach point [[$block getDieAreaPolygon] getPoints] {
    if {[lindex $point 1] == $die_top} {
        set notch_x [expr {max($notch_x, [um [lindex $point 0]])}]
    }
}
set band_x1  [expr {$notch_x - 1.08 - 2.0}]
set band_y   [expr {($lower_top + $upper_bottom) / 2}]
set hub_x    $entry_x
puts [format "middle band %.2f to %.2f um, hub at %.2f %.2f" $lower_top $upper_bottom $hub_x $band_y]

# -----------------------------------------------------------------------------
# Boundary registers
# -----------------------------------------------------------------------------
# The top's registers at a bank's ports are those that drive its inputs and
# those that its outputs reach. Each hangs on its bank's branch, so that it
# shares the branch with the bank's own registers. A register of several
# banks, or one behind a clock gate, stays on the top's tree.

set owner {}
foreach bank $banks {
    set name [$bank getName]
    foreach pin [get_pins $name/*] {
        set port [get_property $pin lib_pin_name]
        if {$port in {clk rst_n scan_en} || [string match scan_* $port]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            set cells [get_fanin -to $pin -startpoints_only -only_cells]
        } else {
            set cells [get_fanout -from $pin -endpoints_only -only_cells]
        }
        foreach cell $cells {
            set cell_name [get_full_name $cell]
            if {$cell_name eq "" || ![get_property $cell is_sequential] || [get_property $cell is_clock_gate]} {
                continue
            }
            dict set owner $cell_name $name 1
        }
    }
}

set boundary {}
foreach bank $banks {
    dict set boundary [$bank getName] {}
}
# A register farther than boundary_reach from the end of its bank's branch
# stays on the top's tree too. u_bank0's egress and crossbar registers lie up
# to 280 um east of its pin; on the branch they made a tree of 357 ps that
# could only tap the trunk ahead of the hub, and were its earliest sinks.
set boundary_reach 150.0
set far_count {}
dict for {cell_name names} $owner {
    set inst [$block findInst $cell_name]
    set pin  [$inst findITerm CLK]
    if {[dict size $names] != 1 || $pin eq "NULL" || [$pin getNet] ne $clock_net} {
        continue
    }
    set name [lindex [dict keys $names] 0]
    lassign [dict get $bank_pin $name] pin_x pin_y
    set end_x [expr {min(max($pin_x, $band_x0), $band_x1)}]
    lassign [$inst getLocation] x y
    if {abs([um $x] - $end_x) + abs([um $y] - $band_y) > $boundary_reach} {
        dict incr far_count $name
        continue
    }
    dict lappend boundary $name $pin
}
dict for {name pins} $boundary {
    set far [expr {[dict exists $far_count $name] ? [dict get $far_count $name] : 0}]
    puts "$name: [llength $pins] boundary registers on the branch, $far on the top's tree"
}


# -----------------------------------------------------------------------------
# Trunk, hub and branches
# -----------------------------------------------------------------------------
# The trunk runs from the clock pin north over u_bank1 to the hub in the
# middle band. The hub drives one branch to each bank, the root of the top's
# own tree and a net to the clock gates. A branch runs along the band to the
# point nearest its bank's pin, with a buffer every 60 um, and its last one
# drives the bank's clock pin. No cell may stand over a bank, so the wire from
# the band to u_bank2's pin, under the notch, runs over that bank unbuffered.

set trunk_cell  BUFx16f_ASAP7_75t_R
set branch_step 60.0
set manual      {}

# A buffer named $name at x y (um) from net $from to a new net, ${name}_out.
# A net never takes its cell's name, since a Verilog netlist cannot hold both.
proc clock_buffer {name master from x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $net
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::manual $inst
    return $net
}

# Sinks of the clock net, before anything moves
set loads {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}

set entry_y   [expr {[um [$core yMin]] + 3.0}]
set trunk_net [clock_buffer clock_entry $trunk_cell $clock_net $entry_x $entry_y]
set hub_net   [clock_buffer clock_hub $trunk_cell $trunk_net $hub_x $band_y]

foreach bank $banks {
    set name [$bank getName]
    lassign [dict get $bank_pin $name] pin_x pin_y
    set end_x [expr {min(max($pin_x, $band_x0), $band_x1)}]
    set steps [expr {max(1, int(ceil(abs($end_x - $hub_x) / $branch_step)))}]
    set net   [clock_buffer clock_${name}_0 $trunk_cell $hub_net $hub_x $band_y]
    set chain [list $net]
    for {set k 1} {$k <= $steps} {incr k} {
        set x   [expr {$hub_x + ($end_x - $hub_x) * $k / $steps}]
        set net [clock_buffer clock_${name}_$k $trunk_cell $net $x $band_y]
        lappend chain $net
    }
    dict set branch $name $chain
    dict set branch_end $name [list $end_x $band_y]
    [$bank findITerm clk] disconnect
    [$bank findITerm clk] connect $net

    # Boundary registers under a root of their own at the branch's end
    set root [clock_buffer clock_${name}_boundary BUFx12f_ASAP7_75t_R $net $end_x $band_y]
    foreach pin [dict get $boundary $name] {
        $pin disconnect
        $pin connect $root
    }
    dict set boundary_root $name $root
    puts [format "%s: branch of %d buffers to x %.1f, pin at %.1f %.1f" $name [expr {$steps + 1}] $end_x $pin_x $pin_y]
}

# The top's own tree takes every other register. The SRAMs leave the clock
# net here and join this tree once it stands, since the tree builder would
# give them a tree of their own, clocked well ahead of the registers. Each
# clock gate gets a buffer of its own at the hub, fed by a buffer on the
# hub's net: the tree builder does not count the tree behind a gate when it
# balances, so each gate is padded to the registers' time below. Every sink
# of clk then shares the trunk up to the hub, whose derates cancel in the
# skew between any two of them; fed ahead of the trunk's pads, the gates
# left only the entry buffer in common and cost 17 ps of flat skew.
set top_root   [clock_buffer clock_top BUFx12f_ASAP7_75t_R $hub_net $hub_x $band_y]
set gate_net   [clock_buffer clock_gates $trunk_cell $hub_net $hub_x $band_y]
set bank_names [lmap bank $banks { $bank getName }]
set moved      [concat {*}[dict values $boundary]]
set gates      {}
foreach iterm $loads {
    set inst [$iterm getInst]
    if {$iterm in $moved || [$inst getName] in $bank_names} {
        continue
    }
    $iterm disconnect
    if {$inst in $srams} {
        continue
    }
    if {[get_property [get_cells [$inst getName]] is_clock_gate]} {
        regsub -all {[^A-Za-z0-9]+} [$inst getName] _ label
        $iterm connect [clock_buffer clock_gate_$label BUFx12f_ASAP7_75t_R $gate_net $hub_x $band_y]
        lappend gates $inst
    } else {
        $iterm connect $top_root
    }
}
set gated_nets [lmap gate $gates { [$gate findITerm GCLK] getNet }]

# Clock pins of each group, by name, for the figures below
proc sink_names {net} {
    set names {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return $names
}
set top_pins [sink_names $top_root]
set gate_pins {}
foreach gate $gates net $gated_nets {
    dict set gate_pins [$gate getName] [sink_names $net]
}
set boundary_pins {}
dict for {name root} $boundary_root {
    dict set boundary_pins $name [sink_names $root]
}
puts "top tree: [expr {[llength [$top_root getITerms]] - 1}] registers, [llength $gates] clock gates"

# Twenty-odd strong buffers stand at the hub, and the gates near it. Packed
# side by side they drew their current from a few rail segments between two
# M5 straps, which made the hub the grid's worst drop; 12 sites of padding on
# each side spread them over the straps.
set_placement_padding -instances [concat $::manual $gates] -left 12 -right 12
detailed_placement

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# The tree builder works below the hub alone: the top's tree, each bank's
# boundary registers, the nets behind the clock gates, and ctl_clk.

set tree_nets [concat [list $top_root] [dict values $boundary_root] $gated_nets [list [$block findNet ctl_clk]]]
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_tree_options {}
run_hook clock_tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx24_ASAP7_75t_R \
    -clk_nets [lmap net $tree_nets { $net getName }] {*}$clock_tree_options

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# The bank's Liberty gives the time from its clock pin to its earliest and
# latest register by the slew at the pin. The bank pins aim at 300 ps and all
# registers at 550 ps. Where the middle of the bank's own range differs from
# 250 ps, the difference is split between the two, so that the banks'
# registers and the top's arrive together. A pin aims no later than 300 ps,
# because routing brought the pins 3 to 13 ps later than this stage's
# estimate; the eco stage centres them on the routed wires.

set bank_liberty [lsearch -inline -glob $::env(LIB_FILES) */oqm_bank.lib]
set pin_slew     [get_property [get_pins [lindex $bank_names 0]/clk] slew_max_rise]
lassign [clock_tree_path $bank_liberty clk $pin_slew] bank_min bank_max
set bank_inside  [expr {($bank_min + $bank_max) / 2}]
set pin_target   [expr {min(max(300.0 + (550.0 - 300.0 - $bank_inside) / 2, 292.0), 300.0)}]
set flop_target  [expr {min(max($pin_target + $bank_inside, 535.0), 565.0)}]
puts [format "bank inside %.1f to %.1f ps at a slew of %.1f ps: pins at %.1f ps, registers at %.1f ps" \
    $bank_min $bank_max $pin_slew $pin_target $flop_target]

# -----------------------------------------------------------------------------
# Latency
# -----------------------------------------------------------------------------
# Each group of sinks is brought to its target by buffers ahead of a pin of
# its tree. Whole buffers come first, then the last one's size and flavour
# are chosen for the least gap. Pads that several groups share come first:
# the trunk, then each branch, then the roots of the trees and the gates.

set pad_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R
               BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R
               BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
set pad_count 0

# Midpoint of early and late arrival at a pin in the slow scene
proc arrival {pin} {
    lassign [pin_arrival [get_pins $pin] slow] early late
    expr {($early + $late) / 2}
}

# Mean arrival over clock pins (STA pins), every seventh of a large group
proc mean_arrival {pins} {
    set step [expr {[llength $pins] > 700 ? 7 : 1}]
    lassign [arrival_figures $pins slow $step] count earliest min mean
    return $mean
}

# A pad taken out again, its loads back on its input net
proc remove_pad {inst} {
    set from [[$inst findITerm A] getNet]
    set to   [[$inst findITerm Y] getNet]
    foreach iterm [$to getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $from
        }
    }
    set ::manual [lsearch -all -inline -not -exact $::manual $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $to
    detailed_placement
    estimate_parasitics -placement
}

# Gap and cell of the pad cell that leaves [uplevel #0 $gap] nearest 0
proc best_pad_cell {inst gap} {
    set best {}
    foreach cell $::pad_cells {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set found [uplevel #0 $gap]
        if {![llength $best] || abs($found) < abs([lindex $best 0])} {
            set best [list $found $cell]
        }
    }
    return $best
}

# Pads ahead of $pin (an STA pin name) at x y until [uplevel #0 $gap], the
# time still missing, is as near 0 as the pad cells allow. The last pad, or
# the one before it with the last taken out, is sized for the least gap.
# Returns the gap.
proc pad_ahead {pin x y gap} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set missing [uplevel #0 $gap]
    set pads {}
    while {$missing > 0} {
        set name clock_pad_[incr ::pad_count]
        set pad [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list [get_pins $pin]] \
            -location [list $x $y] -buffer_name $name -net_name ${name}_out]
        lappend pads [$block findInst [get_full_name $pad]]
        lappend ::manual [lindex $pads end]
        detailed_placement
        estimate_parasitics -placement
        set missing [uplevel #0 $gap]
    }
    if {![llength $pads]} {
        return $missing
    }

    set last [lindex $pads end]
    set with_last [best_pad_cell $last $gap]
    $last swapMaster [$db findMaster BUFx4_ASAP7_75t_R]
    remove_pad $last
    if {[llength $pads] > 1} {
        set previous [lindex $pads end-1]
        set without_last [best_pad_cell $previous $gap]
    } else {
        set without_last [list [uplevel #0 $gap] ""]
    }

    if {abs([lindex $without_last 0]) <= abs([lindex $with_last 0])} {
        if {[lindex $without_last 1] ne ""} {
            $previous swapMaster [$db findMaster [lindex $without_last 1]]
        }
    } else {
        if {[llength $pads] > 1} {
            $previous swapMaster [$db findMaster BUFx4_ASAP7_75t_R]
        }
        set pad [insert_buffer -buffer_cell [lindex $with_last 1] -load_pins [list [get_pins $pin]] \
            -location [list $x $y] -buffer_name clock_pad_[incr ::pad_count] -net_name clock_pad_${::pad_count}_out]
        lappend ::manual [$block findInst [get_full_name $pad]]
    }
    detailed_placement
    estimate_parasitics -placement
    return [uplevel #0 $gap]
}

# Buffers of the tree below a net
proc buffers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [get_property [get_cells [$inst getName]] is_buffer]} {
                lappend found $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# A late group's buffers in LVT or SLVT, whichever leaves [uplevel #0 $gap]
# nearest 0. Returns the gap.
proc faster {insts gap} {
    set best [list [uplevel #0 $gap] R]
    foreach flavour {L SL} {
        set_flavour $insts $flavour
        set found [uplevel #0 $gap]
        if {abs($found) < abs([lindex $best 0])} {
            set best [list $found $flavour]
        }
    }
    set_flavour $insts [lindex $best 1]
    uplevel #0 $gap
}

proc pins {names} {
    get_pins $names
}

# Time still missing at the bank pin, the boundary registers (with their
# root taken from the branch's head), the top's registers, or a gate's
# registers; the least of them all for the trunk
proc pin_gap {bank} {
    expr {$::pin_target - [arrival $bank/clk]}
}

proc boundary_gap {bank} {
    expr {$::flop_target - [mean_arrival [pins [dict get $::boundary_pins $bank]]]}
}

proc top_gap {} {
    expr {$::flop_target - [mean_arrival [pins $::top_pins]]}
}

proc gate_gap {gate} {
    expr {$::flop_target - [mean_arrival [pins [dict get $::gate_pins $gate]]]}
}

proc trunk_gap {} {
    set gaps [list [top_gap]]
    foreach bank $::bank_names {
        lappend gaps [pin_gap $bank] [boundary_gap $bank]
    }
    tcl::mathfunc::min {*}$gaps
}

# Boundary roots: each taps its branch at the latest buffer that lets its
# registers meet the target once the trunk is padded for every other group,
# and moves beside that buffer. A boundary tree too deep for even the
# branch's head taps the trunk ahead of the hub: u_bank0's egress and
# crossbar registers lie up to 280 um east of its pin, and its tree of 338 ps
# left them 41.5 ps late from the head.
set others [list [top_gap]]
foreach bank $bank_names {
    lappend others [pin_gap $bank]
}
set trunk_room [expr {max(0.0, [tcl::mathfunc::min {*}$others])}]
foreach bank $bank_names {
    set root   [$block findInst clock_${bank}_boundary]
    set inside [expr {[mean_arrival [pins [dict get $boundary_pins $bank]]] - [arrival clock_${bank}_boundary/A]}]
    set taps   [concat [list [[[$block findInst clock_hub] findITerm A] getNet]] [dict get $branch $bank]]
    set tap    [lindex $taps 0]
    foreach net $taps {
        set driver [[$net getFirstOutput] getInst]
        if {[arrival [$driver getName]/Y] + $inside + $trunk_room <= $flop_target - 2.0} {
            set tap $net
        }
    }
    set driver [[$tap getFirstOutput] getInst]
    [$root findITerm A] disconnect
    [$root findITerm A] connect $tap
    $root setLocation {*}[$driver getLocation]
    dict set boundary_tap $bank [um [lindex [$driver getLocation] 0]]
    puts [format "%s: boundary tree of %.1f ps taps %s" $bank $inside [$tap getName]]
}
detailed_placement
estimate_parasitics -placement

# Trunk, shared by every sink of clk. It stops 6 ps short, since the pads
# placed later shift the cells at the hub a little, and a late branch can
# only be mended by faster cells.
proc trunk_room {} {
    expr {[trunk_gap] - 6.0}
}
set gap [expr {[pad_ahead clock_hub/A $hub_x $band_y trunk_room] + 6.0}]
puts [format "trunk: %.1f ps left at the most urgent group" $gap]

# Branches. Each bank pin gets a driver of its own: where the boundary tree
# taps the pin's net, a buffer beside the branch's last one takes the pin,
# fed from the same net. The pads stand ahead of that driver, so the strong
# driver keeps the pin's wire (a pad of BUFx2 on u_bank2's pin net, which
# runs 70 um over the bank, gave the pin 97 ps of slew). The driver then
# takes the LVT size that comes nearest, so that the eco stage can step its
# flavour either way once routing has moved the pin, and the branch's
# buffers after the tap take SLVT where the pin is still late.
set pin_cells {}
foreach size {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f} {
    lappend pin_cells ${size}_ASAP7_75t_L
}
foreach bank $bank_names {
    lassign [dict get $branch_end $bank] x y
    set pin_iterm [[$block findInst $bank] findITerm clk]
    set last [[[$pin_iterm getNet] getFirstOutput] getInst]

    set chain {}
    set tapped [[[$block findInst clock_${bank}_boundary] findITerm A] getNet]
    foreach net [lreverse [dict get $branch $bank]] {
        if {$net eq $tapped} {
            break
        }
        lappend chain [[$net getFirstOutput] getInst]
    }

    if {[llength [[$pin_iterm getNet] getITerms]] > 2} {
        lassign [$last getLocation] last_x last_y
        set net [clock_buffer clock_${bank}_pin BUFx16f_ASAP7_75t_L [[$last findITerm A] getNet] [um $last_x] [um $last_y]]
        $pin_iterm disconnect
        $pin_iterm connect $net
        set driver [$block findInst clock_${bank}_pin]
    } else {
        set driver $last
        set chain [lrange $chain 1 end]
        set_flavour [list $driver] L
    }
    detailed_placement
    estimate_parasitics -placement
    set gap [pad_ahead [$driver getName]/A $x $y [list pin_gap $bank]]

    if {abs($gap) > 2.0} {
        set best [list $gap [[$driver getMaster] getName]]
        foreach cell $pin_cells {
            $driver swapMaster [$db findMaster $cell]
            set found [pin_gap $bank]
            if {abs($found) < abs([lindex $best 0])} {
                set best [list $found $cell]
            }
        }
        lassign $best gap cell
        $driver swapMaster [$db findMaster $cell]
    }
    if {$gap < -3.0} {
        set best [list $gap 0 R]
        foreach flavour {L SL} {
            for {set count 1} {$count <= [llength $chain]} {incr count} {
                set_flavour [lrange $chain 0 $count-1] $flavour
                set found [pin_gap $bank]
                if {abs($found) < abs([lindex $best 0])} {
                    set best [list $found $count $flavour]
                }
                set_flavour $chain R
            }
        }
        lassign $best gap count flavour
        set_flavour [lrange $chain 0 $count-1] $flavour
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "%s: pin %.1f ps from its target, driven by %s" $bank [expr {-[pin_gap $bank]}] [[$driver getMaster] getName]]
}

# Relays on long gate feeds. A gate's feed buffer stands at the hub, and a
# gate placed at the west end of the band left one 226 um wire on it, with
# 465 ps of slew at its end. Strong buffers split such a wire into pieces of
# at most 90 um, ahead of the gate's pads.
set relay_reach 90.0
foreach gate $gates {
    set feed [[[$gate findITerm CLK] getNet] getFirstOutput]
    lassign [[$feed getInst] getLocation] feed_x feed_y
    lassign [$gate getLocation] gate_x gate_y
    set length [um [expr {abs($gate_x - $feed_x) + abs($gate_y - $feed_y)}]]
    set relays [expr {int(ceil($length / $relay_reach)) - 1}]
    regsub -all {[^A-Za-z0-9]+} [$gate getName] _ label
    for {set k 1} {$k <= $relays} {incr k} {
        set x [um [expr {$feed_x + ($gate_x - $feed_x) * $k / ($relays + 1.0)}]]
        set y [um [expr {$feed_y + ($gate_y - $feed_y) * $k / ($relays + 1.0)}]]
        set relay [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list [get_pins [$gate getName]/CLK]] \
            -location [list $x $y] -buffer_name clock_relay_${k}_$label -net_name clock_relay_${k}_${label}_out]
        lappend manual [$block findInst [get_full_name $relay]]
    }
    if {$relays > 0} {
        puts [format "%s: feed of %.1f um, %d relays" [$gate getName] $length $relays]
    }
}
detailed_placement
estimate_parasitics -placement

# Roots of the trees and the gates
foreach bank $bank_names {
    set x [dict get $boundary_tap $bank]
    set gap [pad_ahead clock_${bank}_boundary/A $x $band_y [list boundary_gap $bank]]
    puts [format "%s: boundary registers %.1f ps from the target" $bank [expr {-$gap}]]
}
set gap [pad_ahead clock_top/A $hub_x $band_y top_gap]
puts [format "top registers %.1f ps from the target" [expr {-$gap}]]
foreach gate $gates {
    lassign [$gate getLocation] x y
    set gap [pad_ahead [$gate getName]/CLK [um $x] [um $y] [list gate_gap [$gate getName]]]
    if {$gap < -3.0} {
        set feed [[[$gate findITerm CLK] getNet] getFirstOutput]
        set cells [concat [list [$feed getInst]] [buffers_below [[$gate findITerm GCLK] getNet]]]
        set gap [faster $cells [list gate_gap [$gate getName]]]
    }
    puts [format "%s: registers %.1f ps from the target" [$gate getName] [expr {-$gap}]]
}

# -----------------------------------------------------------------------------
# SRAM clock pins on the top's tree
# -----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside the leaf buffer of ungated
# registers nearest its clock pin, fed from the same net, so that it starts
# level with those registers. Where the wire to the pin leaves it late, the
# buffer moves up the tree a level at a time, up to the hub. Pads then bring
# it to the registers' target.

set leaves {}
set nets [list [[[$block findInst clock_top] findITerm Y] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[get_property [get_cells [$inst getName]] is_buffer]} {
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            incr registers
        }
    }
    set driver [$net getFirstOutput]
    if {$registers > 0 && $driver ne "NULL"} {
        lappend leaves [$driver getInst]
    }
}

proc sram_gap {pin} {
    expr {$::flop_target - [arrival $pin]}
}

foreach sram $srams {
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest  ""
    set distance inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$d < $distance} {
            set distance $d
            set nearest $leaf
        }
    }

    set name [$sram getName]
    regsub -all {[^A-Za-z0-9]+} $name _ label
    set tap    [[$nearest findITerm A] getNet]
    lassign [$nearest getLocation] x y
    set net    [clock_buffer clock_sram_$label BUFx12f_ASAP7_75t_R $tap [um $x] [um $y]]
    set buffer [lindex $manual end]
    $pin connect $net
    detailed_placement
    estimate_parasitics -placement
    while {[sram_gap $name/clk] < 0} {
        set driver [$tap getFirstOutput]
        if {$driver eq "NULL" || [[$driver getInst] getName] eq "clock_hub"} {
            break
        }
        set tap [[[$driver getInst] findITerm A] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap
        $buffer setLocation {*}[[$driver getInst] getLocation]
        detailed_placement
        estimate_parasitics -placement
    }
    lassign [$buffer getLocation] x y
    set gap [pad_ahead [$buffer getName]/A [um $x] [um $y] [list sram_gap $name/clk]]
    if {$gap < -3.0} {
        set gap [faster [list $buffer] [list sram_gap $name/clk]]
    }
    puts [format "%s: from %s, %.1f ps from the target" $name [$tap getName] [expr {-$gap}]]
}

# The trunk, branches and pads stay as built through every later repair
foreach inst $manual {
    set_dont_touch [get_cells [$inst getName]]
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Clock figures
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_groups clock_tree $corners

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------
# Stitched by place alone, consecutive flops of a chain sat on different
# leaves and branches, and shift hold took 6,300 of the route stage's 12,057
# hold buffers. The top's own chains (bits 24 to 31) are stitched again
# leaf by leaf.

source $::env(FLOW_LIB)/scan.tcl
set top_chains {}
for {set bit 24} {$bit < 32} {incr bit} {
    lappend top_chains "scan_out\[$bit\]"
}
puts "chains stitched by leaf: [scan_restitch_by_leaf $block $top_chains slow 10.0]"
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------

reread_modes
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair in both modes at both corners
# -----------------------------------------------------------------------------
# Hold is repaired 5 ps past zero, since flat timing across both levels read
# hold at the banks' ports a few ps worse than either level alone.

run_hook repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage clock
report_clock_groups clock $corners
report_cts -out_file $::env(BUILD_DIR)/reports/clock.tree
save_stage clock

# =============================================================================
# place.tcl  vireo_oqm global placement, scan chains, repair, legal placement
# =============================================================================

source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/scan.tcl

read_stage $::env(STAGE_INPUT)
read_constraints
source $::env(LEVEL_DIR)/setup.tcl

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Free scan ports
# -----------------------------------------------------------------------------
# The top's chains take the scan ports that the RTL wires to no bank. They are
# found before placement, which buffers the banks' scan nets.

# Scan ports that no bank instance uses, in bit order
proc free_scan_ports {base} {
    set block [ord::get_db_block]
    set free {}
    for {set bit 0} {[set bterm [$block findBTerm "$base\[$bit\]"]] ne "NULL"} {incr bit} {
        set net [$bterm getNet]
        set used 0
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set used 1
                }
            }
        }
        if {!$used} {
            lappend free $bit
        }
    }
    return $free
}

set free_in  [free_scan_ports scan_in]
set free_out [free_scan_ports scan_out]
if {$free_in ne $free_out || [llength $free_in] != 8} {
    error "expected eight free scan port pairs, found inputs $free_in and outputs $free_out"
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
# Global placement and its repair see the response ports tighter by the
# margin of setup.tcl; the constraints are read again before the stage's
# figures.
set_output_delay -clock clk -max [expr {[response_budget] + $response_repair_margin}] \
    [get_ports {cc?_rsp_valid cc?_rsp_core[*]}]

# The top's cells take about a third of the free rows, so a low target density
# keeps each unit close to its pins, macros and bank ports.
global_placement -timing_driven -density 0.55

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# The clk flops share the free ports but the highest, which takes the ctl_clk
# flops, so each chain stays in one clock domain. A synchronizer's stages
# follow each other in its chain, so no chain ends on a first stage and a
# first stage feeds nothing but its second.

# The clock port that reaches a register's clock pin through gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set next "NULL"
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getSigType] eq "CLOCK"} {
                set next [$input getNet]
            }
        }
        if {$next eq "NULL"} {
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Stitches $flops into one chain for each bit in $bits: strips of equal flop
# count from west to east, each run south and back north. A synchronizer
# travels as one unit at the place of its first stage.
proc stitch_chains {flops bits} {
    set block [ord::get_db_block]
    set units {}
    set taken {}
    foreach flop $flops {
        set name [$flop getName]
        if {[dict exists $taken $name]} {
            continue
        }
        set unit [list $flop]
        if {[regexp {^(.*sync\.)(sync|stage)_first(.*)$} $name -> head kind tail]} {
            foreach stage {second third} {
                set next [$block findInst "$head${kind}_$stage$tail"]
                if {$next ne "NULL"} {
                    lappend unit $next
                    dict set taken [$next getName] 1
                }
            }
        } elseif {[regexp {sync\.(sync|stage)_(second|third)} $name]} {
            continue
        }
        lassign [$flop getLocation] x y
        lappend units [list $unit $x $y]
    }
    set units [lsort -integer -index 1 $units]
    set total [llength $units]
    set count [llength $bits]

    set lengths {}
    for {set k 0} {$k < $count} {incr k} {
        set strip [lrange $units [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set half  [expr {[llength $strip] / 2}]
        set down  [lsort -integer -decreasing -index 2 [lrange $strip 0 $half-1]]
        set up    [lsort -integer -increasing -index 2 [lrange $strip $half end]]
        set chain [concat {*}[lmap unit [concat $down $up] { lindex $unit 0 }]]

        set bit  [lindex $bits $k]
        set from [scan_port_net $block "scan_in\[$bit\]"]
        foreach flop $chain {
            [$flop findITerm SI] connect $from
            set from [[$flop findITerm QN] getNet]
        }
        scan_drive_output $block "scan_out\[$bit\]" $from
        lappend lengths "$bit:[llength $chain]"
    }
    return $lengths
}

set clk_flops {}
set ctl_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    switch [clock_root [$inst findITerm CLK]] {
        clk     { lappend clk_flops $inst }
        ctl_clk { lappend ctl_flops $inst }
        default { error "[$inst getName] is clocked by neither clk nor ctl_clk" }
    }
}
puts "scan flops: [llength $clk_flops] on clk, [llength $ctl_flops] on ctl_clk"
puts "clk chains: [stitch_chains $clk_flops [lrange $free_in 0 end-1]]"
puts "ctl_clk chain: [stitch_chains $ctl_flops [lrange $free_in end end]]"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every port that switches meets one buffer and nothing else. A scan port
# wired straight to a bank pin had none, and missed hold at the bank.

buffer_ports -buffer_cell BUFx2_ASAP7_75t_R

# Setup repair may otherwise move logic onto a port's net, ahead of its
# buffer, so those nets are left as they are.
set_dont_touch [get_nets -of_objects [concat [all_inputs -no_clocks] [all_outputs]]]

# -----------------------------------------------------------------------------
# Repair and legal placement
# -----------------------------------------------------------------------------
# scan_en is held by case analysis, so its port is named for buffering.

estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin 20
detailed_placement
check_placement

read_constraints
estimate_parasitics -placement
run_hook place

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

report_stage place
save_stage place

# =============================================================================
# scan.tcl  scan flop swap and chain stitching by place
# =============================================================================

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------
# Every flop whose master name begins with $plain is replaced by the master
# named with $scan in its place (DFFHQNx1_ASAP7_75t_R by SDFHx1_ASAP7_75t_R).
# The instance keeps its name, connections, place and group, and its scan
# enable joins the net of the port $enable. Scan inputs stay open until the
# chains are stitched. Returns the number of flops swapped.

proc scan_replace {plain scan enable} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable] getNet]
    if {$enable_net eq "NULL"} {
        error "scan_replace: port $enable drives no net"
    }

    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match $plain* $name]} {
            continue
        }
        set twin [$db findMaster [string replace $name 0 [string length $plain]-1 $scan]]
        if {$twin eq "NULL"} {
            error "scan_replace: $name has no scan twin"
        }

        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set inst_name [$inst getName]
        set group     [$inst getGroup]
        set status    [$inst getPlacementStatus]
        set location  [$inst getLocation]
        set orient    [$inst getOrient]

        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $inst_name]
        dict for {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable_net
        if {$group ne "NULL"} {
            $group addInst $flop
        }
        if {$status ne "NONE"} {
            $flop setOrient $orient
            $flop setLocation {*}$location
            $flop setPlacementStatus $status
        }
        incr count
    }
    return $count
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------
# The placed scan flops (master names beginning with $scan) are shared out into
# $count chains by place: the core is cut into $count strips of equal flop
# count from west to east, and each chain runs down the west half of its strip
# and back up the east half, so that it starts and ends near the north edge.
# Chain k runs from port $scan_in[k] to port $scan_out[k]. Each flop's scan
# input takes the output net of the flop before it. Returns the chain lengths.

proc scan_stitch {scan count scan_in scan_out} {
    set block [ord::get_db_block]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $scan* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    if {[llength $flops] < $count} {
        error "scan_stitch: [llength $flops] scan flops for $count chains"
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]

    set lengths {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last  [expr {($k + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set half  [expr {[llength $strip] / 2}]
        set down  [lsort -integer -decreasing -index 2 [lrange $strip 0 $half-1]]
        set up    [lsort -integer -increasing -index 2 [lrange $strip $half end]]
        set chain [lmap flop [concat $down $up] { lindex $flop 0 }]

        set from [scan_port_net $block "$scan_in\[$k\]"]
        foreach flop $chain {
            [$flop findITerm SI] connect $from
            set from [[$flop findITerm QN] getNet]
        }
        scan_drive_output $block "$scan_out\[$k\]" $from
        lappend lengths [llength $chain]
    }
    return $lengths
}

# The net of an input port, made if the port has none
proc scan_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# Moves an output port onto $net. The constant that the RTL gave the port, and
# any buffer or tie cell left without a load by that, are removed.
proc scan_drive_output {block port net} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $port"
    }
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            break
        }
        set driver [$old getFirstOutput]
        odb::dbNet_destroy $old
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set old "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set old [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
}

# -----------------------------------------------------------------------------
# Stitching by clock leaf
# -----------------------------------------------------------------------------
# Once the tree is built, each chain that ends on a scan flop of this level is
# stitched again with the same flops. They are taken leaf buffer by leaf
# buffer, the leaves in falling order of their clock arrival at $scene in
# steps of $step ps and by place within a step, and the flops of one leaf by
# place. A scan input then takes its data from a flop on the same leaf or on a
# later one, so shift needs hold buffers only where a step is crossed. A
# synchronizer's later stages keep following its first. The buffers at the
# ports stay; those that served the old scan inputs alone are removed.
# Returns the chains' leaf counts.

# Flops of the chain ending on port $port, scan input first, the names of
# the buffers found on its scan paths, and the net of its scan input
proc scan_chain_trace {block port} {
    set net [[$block findBTerm $port] getNet]
    set flops {}
    set buffers {}
    while {[lsearch [lmap bterm [$net getBTerms] { $bterm getIoType }] INPUT] < 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan_chain_trace: $port: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set next "NULL"
        if {[$inst findITerm SI] ne "NULL"} {
            set flops [linsert $flops 0 $inst]
            set next [[$inst findITerm SI] getNet]
        } else {
            lappend buffers [$inst getName]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set next [$iterm getNet]
                }
            }
        }
        if {$next eq "NULL"} {
            error "scan_chain_trace: $port: [$inst getName] has an open input"
        }
        set net $next
    }
    list $flops $buffers $net
}

proc scan_restitch_by_leaf {block ports scene step} {
    set counts {}
    foreach port $ports {
        lassign [scan_chain_trace $block $port] flops buffers
        set first_net [[[lindex $flops 0] findITerm SI] getNet]
        set port_driver [[[$block findBTerm $port] getNet] getFirstOutput]

        # Units: a synchronizer's later stages ride with the flop before them
        set units {}
        foreach flop $flops {
            if {[llength $units] > 0 && [regexp {sync\.(sync|stage)_(second|third)} [$flop getName]]} {
                lset units end [concat [lindex $units end] $flop]
            } else {
                lappend units [list $flop]
            }
        }

        # Leaves and their arrival
        set leaves [dict create]
        foreach unit $units {
            set head [lindex $unit 0]
            set driver [[[$head findITerm CLK] getNet] getFirstOutput]
            set leaf [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]
            dict lappend leaves $leaf $unit
        }
        set order {}
        dict for {leaf members} $leaves {
            set arrival [pin_arrival [get_pins "[[lindex $members 0 0] getName]/CLK"] $scene]
            if {[llength $arrival] != 2} {
                error "scan_restitch_by_leaf: no arrival at [[lindex $members 0 0] getName]/CLK"
            }
            set sum_x 0
            set sum_y 0
            foreach unit $members {
                lassign [[lindex $unit 0] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set bin [expr {int(floor(([lindex $arrival 0] + [lindex $arrival 1]) / 2.0 / $step))}]
            lappend order [list $leaf [expr {-$bin}] [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
        }

        # Leaves by bin, and by nearest place within a bin; flops likewise
        set at [[[$block findBTerm [string map {scan_out scan_in} $port]] getBBox] xMin]
        set at [list $at [[[$block findBTerm [string map {scan_out scan_in} $port]] getBBox] yMin]]
        set chain {}
        foreach bin [lsort -integer -unique [lmap item $order { lindex $item 1 }]] {
            set left [lsearch -all -inline -index 1 -integer $order $bin]
            while {[llength $left] > 0} {
                set best 0
                set best_distance inf
                for {set i 0} {$i < [llength $left]} {incr i} {
                    lassign [lindex $left $i] leaf bin_key x y
                    set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
                    if {$distance < $best_distance} {
                        set best $i
                        set best_distance $distance
                    }
                }
                set members [dict get $leaves [lindex $left $best 0]]
                set left [lreplace $left $best $best]
                while {[llength $members] > 0} {
                    set pick 0
                    set pick_distance inf
                    for {set i 0} {$i < [llength $members]} {incr i} {
                        lassign [[lindex $members $i 0] getLocation] x y
                        set distance [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
                        if {$distance < $pick_distance} {
                            set pick $i
                            set pick_distance $distance
                        }
                    }
                    set unit [lindex $members $pick]
                    set members [lreplace $members $pick $pick]
                    lappend chain {*}$unit
                    set at [[lindex $unit end] getLocation]
                }
            }
        }
        if {[llength $chain] != [llength $flops]} {
            error "scan_restitch_by_leaf: $port: [llength $chain] flops ordered of [llength $flops]"
        }

        # New joins
        foreach flop $flops {
            [$flop findITerm SI] disconnect
        }
        set from $first_net
        foreach flop $chain {
            [$flop findITerm SI] connect $from
            set from [[$flop findITerm QN] getNet]
        }
        if {[[$port_driver getInst] findITerm SI] eq "NULL"} {
            foreach iterm [[$port_driver getInst] getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm disconnect
                    $iterm connect $from
                }
            }
        } else {
            scan_drive_output $block $port $from
        }

        # Buffers left without a load
        set removed 1
        while {$removed} {
            set removed 0
            set kept {}
            foreach name [lsort -unique $buffers] {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    continue
                }
                set out "NULL"
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set out [$iterm getNet]
                    }
                }
                set loads 0
                if {$out ne "NULL"} {
                    incr loads [llength [$out getBTerms]]
                    foreach iterm [$out getITerms] {
                        if {[$iterm isInputSignal]} {
                            incr loads
                        }
                    }
                }
                if {$loads == 0} {
                    odb::dbInst_destroy $inst
                    if {$out ne "NULL"} {
                        odb::dbNet_destroy $out
                    }
                    set removed 1
                } else {
                    lappend kept $name
                }
            }
            set buffers $kept
        }
        lappend counts "$port:[dict size $leaves]"
    }
    return $counts
}

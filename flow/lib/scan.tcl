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

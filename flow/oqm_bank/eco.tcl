# =============================================================================
# eco.tcl  oqm_bank supply vias that break the M4 end spacing
# =============================================================================
# The routed database is changed in its supply wiring alone: signal wires,
# cells and pins stay as routed.
#
# The kit's rule deck wants 40 nm between M4 shapes that face each other end
# to end (M4.S.2: M4 runs horizontally, so this is the spacing in x between
# shapes that overlap in y). The router keeps the technology LEF's spacing of
# 24 nm, and so can end a wire 30 nm from the M4 landing pad of a supply via.
# In the bank this happens where an SRAM's pin wires leave the macro's edge
# beside the via that joins its M4 supply bar to a core M5 strap.
#
# find_supply_via_conflicts lists every supply via whose M4 box lies less
# than 40 nm in x from a signal net's M4 wire, via pad or macro pin with an
# overlap in y; remove_supply_vias takes out each of those vias together with
# the rest of its stack at the same point. Each supply bar and rail is joined
# at many other crossings, which the report counts.

source $::env(FLOW_LIB)/stage.tcl

# -----------------------------------------------------------------------------
# Search and removal
# -----------------------------------------------------------------------------

# M4 boxes of signal wires, vias and macro pins, in buckets of one M4 pitch in y
proc m4_signal_boxes {block pitch} {
    set buckets [dict create]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set itr [odb::dbWireShapeItr]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set bbox [$via getBBox]
                set origin_x [expr {[$shape xMin] - [$bbox xMin]}]
                set origin_y [expr {[$shape yMin] - [$bbox yMin]}]
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne "M4"} {
                        continue
                    }
                    set rect [list [$net getName] \
                        [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                        [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}]]
                    m4_bucket_add buckets $rect $pitch
                }
            } elseif {[[$shape getTechLayer] getName] eq "M4"} {
                set rect [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                m4_bucket_add buckets $rect $pitch
            }
        }
        $itr -delete
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ne "M4"} {
                        continue
                    }
                    set rect [$box getBox]
                    $transform apply $rect
                    m4_bucket_add buckets [list [$net getName] [$rect xMin] [$rect yMin] \
                        [$rect xMax] [$rect yMax]] $pitch
                }
            }
        }
    }
    return $buckets
}

proc m4_bucket_add {buckets_name rect pitch} {
    upvar 1 $buckets_name buckets
    lassign $rect name x0 y0 x1 y1
    for {set k [expr {$y0 / $pitch}]} {$k <= $y1 / $pitch} {incr k} {
        dict lappend buckets $k $rect
    }
}

# Supply vias of NET that have an M4 box: {sbox x y m4_box} for each
proc supply_m4_vias {net} {
    set result {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
                set via [$sbox getBlockVia]
            }
            lassign [$sbox getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "M4"} {
                    lappend result [list $sbox $x $y \
                        [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]
                }
            }
        }
    }
    return $result
}

# {net x y gap signal_net} for each supply via closer than SPACING to a signal
proc find_supply_via_conflicts {block nets spacing} {
    set pitch 48
    set buckets [m4_signal_boxes $block $pitch]
    set conflicts {}
    foreach net_name $nets {
        set net [$block findNet $net_name]
        foreach entry [supply_m4_vias $net] {
            lassign $entry sbox x y pad
            lassign $pad px0 py0 px1 py1
            set found 0
            for {set k [expr {$py0 / $pitch}]} {$k <= $py1 / $pitch && !$found} {incr k} {
                if {![dict exists $buckets $k]} {
                    continue
                }
                foreach rect [dict get $buckets $k] {
                    lassign $rect signal x0 y0 x1 y1
                    # Overlap in y, and a gap in x of less than the spacing
                    if {$y1 <= $py0 || $y0 >= $py1} {
                        continue
                    }
                    if {$x0 >= $px1} {
                        set gap [expr {$x0 - $px1}]
                    } elseif {$x1 <= $px0} {
                        set gap [expr {$px0 - $x1}]
                    } else {
                        continue
                    }
                    if {$gap < $spacing} {
                        lappend conflicts [list $net_name $x $y $gap $signal]
                        set found 1
                        break
                    }
                }
            }
        }
    }
    return $conflicts
}

# Removes every via of NET's special wiring that stands at one of the points
proc remove_supply_vias {block conflicts} {
    set removed 0
    foreach conflict $conflicts {
        lassign $conflict net_name x y
        set net [$block findNet $net_name]
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] && [$sbox getViaXY] eq [list $x $y]} {
                    odb::dbSBox_destroy $sbox
                    incr removed
                }
            }
        }
    }
    return $removed
}

# -----------------------------------------------------------------------------
# The stage
# -----------------------------------------------------------------------------

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set spacing_nm 40
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {$spacing_nm * $dbu / 1000}]

set report [open $::env(BUILD_DIR)/reports/eco.rpt w]
set conflicts [find_supply_via_conflicts $block {VDD VSS} $spacing]
puts $report "supply vias with an M4 box less than $spacing_nm nm in x from a signal shape: [llength $conflicts]"
foreach conflict $conflicts {
    lassign $conflict net x y gap signal
    puts $report [format "  %s via at (%.3f, %.3f) um, %.3f um from net %s" \
        $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($gap) / $dbu}] $signal]
}
set removed [remove_supply_vias $block $conflicts]
puts $report "vias removed, with the rest of each stack: $removed"

# The same search again must find nothing
set left [find_supply_via_conflicts $block {VDD VSS} $spacing]
puts $report "left after removal: [llength $left]"
close $report
if {[llength $left] > 0} {
    error "eco: [llength $left] supply vias still break the M4 end spacing"
}

save_stage eco
puts "eco: [llength $conflicts] supply vias too close to a signal on M4, $removed vias removed"

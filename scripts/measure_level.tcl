# =============================================================================
# measure_level.tcl  hold buffers, SLVT share and channels of a level
# =============================================================================
# Run in the layout tool on a saved database. Every result is printed as
# MEASURE NAME VALUE LIMIT PASS|FAIL, and the exit code is 1 if any fails.

set level    $::env(LEVEL)
set database $::env(DATABASE)
set measures $::env(MEASURES)
set out      $::env(OUT_DIR)

file mkdir $out
set summary [open $out/measure.txt w]
set failures 0

proc measure {name value limit ok detail} {
    if {!$ok} {
        incr ::failures
    }
    set line [format "MEASURE %s %.2f %g %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
    puts $line
    puts $::summary "$line  ($detail)"
}

proc stop {message} {
    puts "FAIL measure_level/$::level: $message"
    exit 1
}

if {![file isfile $database]} {
    stop "no database $database"
}
foreach name $measures {
    if {$name ni {hold_buffer_area slvt_share channel_width}} {
        stop "no measure named $name"
    }
}

read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / $::dbu}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
# Standard cells without fill, taps and decaps; banks and SRAMs are no cells.
# A hold buffer is a cell that hold repair inserted, which names each one
# hold followed by a number, at every stage and in the routed repair.

set cells {}
set macros {}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set slvt 0
set flavoured 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match DECAP* $name]} {
        continue
    }
    lappend cells $inst
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_(R|L|SL)$} $name -> flavour]} {
        incr flavoured
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
        if {![regexp {^(BUF|HB)} $name]} {
            stop "hold repair cell [$inst getName] is a $name, not a buffer"
        }
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
if {![llength $cells]} {
    stop "$database holds no standard cell"
}
puts [format "cells %d, %.1f um2; macros and blocks %d" [llength $cells] $cell_area [llength $macros]]

# -----------------------------------------------------------------------------
# Hold buffers and SLVT
# -----------------------------------------------------------------------------

if {"hold_buffer_area" in $measures} {
    set limit $::env(HOLD_BUFFER_LIMIT)
    set share [expr {100.0 * $hold_area / $cell_area}]
    measure hold_buffer_area/$level $share $limit [expr {$share < $limit}] \
        [format "%d hold buffers, %.1f of %.1f um2, %% of cell area, under the limit" $hold_count $hold_area $cell_area]
}

if {"slvt_share" in $measures} {
    if {$flavoured != [llength $cells]} {
        stop "[expr {[llength $cells] - $flavoured}] cells have no flavour suffix (_R, _L, _SL)"
    }
    set limit $::env(SLVT_LIMIT)
    set share [expr {100.0 * $slvt / [llength $cells]}]
    measure slvt_share/$level $share $limit [expr {$share <= $limit}] \
        [format "%d of %d cells in SLVT, %% of cells, at most the limit" $slvt [llength $cells]]
}

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------
# A gap is the space between a side of a bank or SRAM and whatever it faces
# first: another bank or SRAM, or the outline, the notch included. Each side
# is cut where what it faces changes, so a gap faces one thing along its
# whole length. A gap that holds no cell but fill, taps and decaps is a plain
# channel, and its width is its extent away from the side. Gaps that hold
# logic are placement regions and are listed only. Abutting objects make a
# channel of width 0.

if {"channel_width" in $measures} {
    if {![llength $macros]} {
        stop "no bank or SRAM to measure channels between"
    }

    # Cells in bins of 20 um, so that a gap looks only at its neighbourhood
    set bin 20.0
    foreach inst $cells {
        set box [box_um [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        for {set i [expr {int(floor($x0 / $bin))}]} {$i <= int(floor($x1 / $bin))} {incr i} {
            for {set j [expr {int(floor($y0 / $bin))}]} {$j <= int(floor($y1 / $bin))} {incr j} {
                lappend bins($i,$j) $box
            }
        }
    }

    proc cells_in {gap} {
        lassign $gap x0 y0 x1 y1
        set count 0
        set seen [dict create]
        for {set i [expr {int(floor($x0 / $::bin))}]} {$i <= int(floor($x1 / $::bin))} {incr i} {
            for {set j [expr {int(floor($y0 / $::bin))}]} {$j <= int(floor($y1 / $::bin))} {incr j} {
                if {![info exists ::bins($i,$j)]} {
                    continue
                }
                foreach box $::bins($i,$j) {
                    lassign $box bx0 by0 bx1 by1
                    if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1 && ![dict exists $seen $box]} {
                        dict set seen $box 1
                        incr count
                    }
                }
            }
        }
        return $count
    }

    # Each direction is turned to face north, where the search is written once
    set turns {
        north {{x y} {list $x $y}}
        south {{x y} {list $x [expr {-$y}]}}
        east  {{x y} {list $y $x}}
        west  {{x y} {list $y [expr {-$x}]}}
    }
    set returns {
        north {{u v} {list $u $v}}
        south {{u v} {list $u [expr {-$v}]}}
        east  {{u v} {list $v $u}}
        west  {{u v} {list [expr {-$v}] $u}}
    }

    proc turn_box {turn box} {
        lassign $box x0 y0 x1 y1
        lassign [apply $turn $x0 $y0] a0 b0
        lassign [apply $turn $x1 $y1] a1 b1
        list [expr {min($a0, $a1)}] [expr {min($b0, $b1)}] [expr {max($a0, $a1)}] [expr {max($b0, $b1)}]
    }

    set outline {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lappend outline [list [um [lindex $point 0]] [um [lindex $point 1]]]
    }
    set objects {}
    foreach inst $macros {
        lappend objects [list [string map {\\ {}} [$inst getName]] [box_um [$inst getBBox]]]
    }

    set epsilon 0.001
    set gaps [dict create]
    foreach object $objects {
        lassign $object name box
        foreach {direction turn} $turns {
            set back [dict get $returns $direction]
            lassign [turn_box $turn $box] x0 y0 x1 y1

            # What lies north of the side: {x0 x1 distance what}
            set facing {}
            foreach other $objects {
                lassign $other other_name other_box
                if {$other_name eq $name} {
                    continue
                }
                lassign [turn_box $turn $other_box] ox0 oy0 ox1 oy1
                if {$oy0 >= $y1 - $epsilon && $ox0 < $x1 && $ox1 > $x0} {
                    lappend facing [list $ox0 $ox1 [expr {$oy0 - $y1}] $other_name]
                }
            }
            set count [llength $outline]
            for {set k 0} {$k < $count} {incr k} {
                lassign [apply $turn {*}[lindex $outline $k]] ax ay
                lassign [apply $turn {*}[lindex $outline [expr {($k + 1) % $count}]]] bx by
                if {abs($ay - $by) > $epsilon || $ay < $y1 - $epsilon} {
                    continue
                }
                set lo [expr {min($ax, $bx)}]
                set hi [expr {max($ax, $bx)}]
                if {$lo < $x1 && $hi > $x0} {
                    lappend facing [list $lo $hi [expr {$ay - $y1}] outline]
                }
            }

            # Cut the side where the nearest thing changes
            set cuts [list $x0 $x1]
            foreach item $facing {
                foreach x [lrange $item 0 1] {
                    if {$x > $x0 && $x < $x1} {
                        lappend cuts $x
                    }
                }
            }
            set cuts [lsort -real -unique $cuts]
            set pieces {}
            foreach a [lrange $cuts 0 end-1] b [lrange $cuts 1 end] {
                if {$b - $a < $epsilon} {
                    continue
                }
                set middle [expr {($a + $b) / 2}]
                set nearest {}
                foreach item $facing {
                    lassign $item lo hi distance what
                    if {$lo <= $middle && $hi >= $middle && (![llength $nearest] || $distance < [lindex $nearest 0])} {
                        set nearest [list $distance $what]
                    }
                }
                if {![llength $nearest]} {
                    stop "$name looks $direction out of the outline at $middle"
                }
                lassign $nearest distance what
                set last [lindex $pieces end]
                if {[llength $last] && [lindex $last 2] == $distance && [lindex $last 3] eq $what && abs([lindex $last 1] - $a) < $epsilon} {
                    lset pieces end 1 $b
                } else {
                    lappend pieces [list $a $b $distance $what]
                }
            }

            # Each piece back in the die's frame
            foreach piece $pieces {
                lassign $piece a b distance what
                lassign [apply $back $a $y1] px0 py0
                lassign [apply $back $b [expr {$y1 + $distance}]] px1 py1
                set gap [list [expr {min($px0, $px1)}] [expr {min($py0, $py1)}] [expr {max($px0, $px1)}] [expr {max($py0, $py1)}]]
                set key [join [lmap value $gap { format %.3f $value }] " "]
                if {[dict exists $gaps $key]} {
                    continue
                }
                dict set gaps $key [list $name $direction $what $distance [expr {$b - $a}] [cells_in $gap]]
            }
        }
    }

    set widest 0.0
    set widest_gap none
    set table [open $out/channels.txt w]
    puts $table [format "%-40s %-6s %-40s %9s %9s %7s  %s" object side faces width_um length_um cells kind]
    dict for {key gap} $gaps {
        lassign $gap name direction what width length inside
        set kind [expr {$inside ? "logic" : "plain"}]
        puts $table [format "%-40s %-6s %-40s %9.3f %9.3f %7d  %s" $name $direction $what $width $length $inside $kind]
        if {!$inside && $width > $widest} {
            set widest $width
            set widest_gap "$name $direction to $what"
        }
    }
    close $table
    set limit $::env(CHANNEL_LIMIT)
    measure channel_width/$level $widest $limit [expr {$widest <= $limit}] \
        "widest plain channel in um, at most the limit: $widest_gap; [dict size $gaps] gaps in $out/channels.txt"
}

close $summary
puts "measures of $level: $failures failed, results in $out"
exit [expr {$failures > 0}]

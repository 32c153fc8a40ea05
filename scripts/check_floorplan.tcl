# =============================================================================
# check_floorplan.tcl  placed level against its floorplan and scan targets
# =============================================================================
# Run in the layout tool on a saved stage, with LEVEL and DATABASE set. Every
# failed target is printed, and the exit code is 1 if any failed.

set level    $::env(LEVEL)
set database $::env(DATABASE)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
# Places are lower left corners in um. Pin edges are south, west, north, east
# or notch (the west edge of the notch), each with the span that the group
# must keep to along it.

set targets [dict create]

dict set targets oqm_bank {
    utilization 64.0
    top_layer   M5
    supply      M5
    pin_layers  {M5}
    pins {
        *  {north 37.5 112.5}
    }
    macro_row   {fakeram_256x64 4 fakeram7_256x32 4}
    chains      {clk clk clk clk clk clk}
    bank_ports  {}
}

dict set targets vireo_oqm {
    utilization 64.0
    top_layer   M7
    supply      M9
    pin_layers  {M4 M5}
    outline     {0 0 0 381 365 381 365 188 520 188 520 0}
    macros {
        u_bank0                 {1.104 14.85 R0}
        u_bank1                 {175.104 14.85 R0}
        u_bank2                 {349.104 14.85 R0}
        u_bank3                 {5.04 217.89 MX}
        *u_free_fifo*           {169.2 240 MY}
        {*pair\[0\]*u_low*}       {218.2 213.072 MY}
        {*pair\[0\]*u_high*}      {246.53 213.072 R0}
        {*pair\[1\]*u_low*}       {268.156 213.072 MY}
        {*pair\[1\]*u_high*}      {296.486 213.072 R0}
    }
    channels {
        {u_bank0 east u_bank1}
        {u_bank1 east u_bank2}
        {u_bank2 east edge}
        {u_bank3 east *u_free_fifo*}
        {{*pair\[0\]*u_low*} east {*pair\[0\]*u_high*}}
        {{*pair\[1\]*u_low*} east {*pair\[1\]*u_high*}}
        {{*pair\[0\]*u_high*} east {*pair\[1\]*u_low*}}
    }
    strips {
        {u_bank2 north 365 188}
    }
    tap_strips {
        {5.04 379.89 167.04 381}
        {365 176.85 520 188}
    }
    pins {
        clk                     {south 258 262}
        rst_n                   {south 258 263}
        cc0_*                   {south 0 65}
        cc1_*                   {south 65 130}
        cc2_*                   {south 130 195}
        cc3_*                   {south 195 260}
        cc4_*                   {south 260 325}
        cc5_*                   {south 325 390}
        cc6_*                   {south 390 455}
        cc7_*                   {south 455 520}
        wa_*                    {west 188 381}
        ctl_*                   {west 188 381}
        eg_*                    {notch 188 381}
        {scan_*\[[0-5]\]}       {west 140.85 175.85}
        {scan_*\[[6-9]\]}       {south 187 203}
        {scan_*\[1[01]\]}       {south 187 203}
        {scan_*\[1[2-7]\]}      {east 140.85 187}
        scan_*                  {west 14.85 136.85}
    }
    chains {clk clk clk clk clk clk clk ctl_clk}
    bank_ports {u_bank0 u_bank1 u_bank2 u_bank3}
}

if {![dict exists $targets $level]} {
    error "no floorplan targets for level $level"
}
set target [dict get $targets $level]

# Sign-off's routing limits of the level
set limits [read [open signoff/$level.limits.toml]]
foreach key {top_layer top_supply_layer} {
    if {![regexp -line "^$key *= *\"(\[^\"\]+)\"" $limits -> value]} {
        error "signoff/$level.limits.toml gives no $key"
    }
    set limit($key) $value
}

read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Reporting
# -----------------------------------------------------------------------------

set failures 0

proc result {name ok detail} {
    if {$ok} {
        puts [format "PASS  %-28s %s" $name $detail]
    } else {
        puts [format "FAIL  %-28s %s" $name $detail]
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax1 > $bx0 && $bx1 > $ax0 && $ay1 > $by0 && $by1 > $ay0}
}

# The macro of that name, or the one macro whose name, read without the
# database's escapes, matches the pattern
proc find_one {pattern} {
    set inst [$::block findInst $pattern]
    if {$inst ne "NULL"} {
        return $inst
    }
    set found {}
    foreach inst $::macros {
        if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "$pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set macros {}
set cells  {}
set cell_area 0.0
set macro_area 0.0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}

set unplaced 0
foreach inst $cells {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
result placed [expr {$unplaced == 0}] "$unplaced of [llength $cells] cells not placed"

result full_scan [expr {[llength $plain_flops] == 0}] \
    "[llength $plain_flops] registers without scan [lrange $plain_flops 0 4]"

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------
# A bank: cells, taps and macros over the core. The top: its cells and taps
# over the rows that lie outside the keep-outs, since its macros and banks
# take most of the outline.

set blockages [lmap blockage [$block getBlockages] { box_um [$blockage getBBox] }]

if {$level eq "oqm_bank"} {
    lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
    set used [expr {100.0 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0))}]
} else {
    set row_area 0.0
    foreach row [$block getRows] {
        set box [box_um [$row getBBox]]
        set blocked 0
        foreach blockage $blockages {
            if {[overlap $box $blockage]} {
                set blocked 1
            }
        }
        if {!$blocked} {
            lassign $box x0 y0 x1 y1
            set row_area [expr {$row_area + ($x1 - $x0) * ($y1 - $y0)}]
        }
    }
    set used [expr {100.0 * $cell_area / $row_area}]
}
set most [dict get $target utilization]
result utilization [expr {$used <= $most}] [format "%.1f%% (at most %.1f%%)" $used $most]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

if {[dict exists $target outline]} {
    set points {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lappend points [um [lindex $point 0]] [um [lindex $point 1]]
    }
    set expected [dict get $target outline]
    set same [expr {[llength $points] == [llength $expected]}]
    foreach a $points b $expected {
        if {$same && abs($a - $b) > 0.001} {
            set same 0
        }
    }
    result outline $same "die [lmap value $points { format %g $value }]"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set tolerance 0.1

if {[dict exists $target macros]} {
    dict for {pattern place} [dict get $target macros] {
        lassign $place x y orient
        set inst [find_one $pattern]
        lassign [box_um [$inst getBBox]] x0 y0
        set ok [expr {abs($x0 - $x) <= $tolerance && abs($y0 - $y) <= $tolerance && [$inst getOrient] eq $orient}]
        result "macro [$inst getName]" $ok [format "%.3f %.3f %s (target %g %g %s)" $x0 $y0 [$inst getOrient] $x $y $orient]
    }
}

# A bank's SRAMs: one row at the core's south edge, each pair around its
# pin channel with the west macro mirrored (MY) and the east one not (R0)
if {[dict exists $target macro_row]} {
    set row {}
    dict for {master count} [dict get $target macro_row] {
        set found {}
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq $master} {
                lappend found $inst
            }
        }
        result "sram count $master" [expr {[llength $found] == $count}] "[llength $found] (target $count)"
        lappend row {*}$found
    }
    set row [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $row]
    set bottom [um [[$block getCoreArea] yMin]]
    set pairs {}
    foreach {west east} $row {
        set ok [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0"}]
        foreach inst [list $west $east] {
            set ok [expr {$ok && abs([um [[$inst getBBox] yMin]] - $bottom) <= $tolerance}]
        }
        result "sram pair [$west getName]" $ok "[$west getOrient] and [$east getOrient] at y [um [[$west getBBox] yMin]]"
        lappend pairs [list [$west getName] east [$east getName]]
    }
    dict set target channels $pairs
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# Plain channels are at most 12 um wide and hold no cells; no cell stands on
# a macro; the strips for taps hold nothing else.

set widest 12.0

proc cells_in {box} {
    set found {}
    foreach inst $::cells {
        if {[overlap [box_um [$inst getBBox]] $box]} {
            lappend found $inst
        }
    }
    return $found
}

# Each channel lies east of a macro, up to the next macro or the die's edge
foreach channel [dict get $target channels] {
    lassign $channel from side to
    lassign [box_um [[find_one $from] getBBox]] fx0 fy0 fx1 fy1
    if {$to eq "edge"} {
        set box [list $fx1 $fy0 [lindex [box_um [$block getDieArea]] 2] $fy1]
    } else {
        lassign [box_um [[find_one $to] getBBox]] tx0 ty0 tx1 ty1
        set box [list $fx1 [expr {max($fy0, $ty0)}] $tx0 [expr {min($fy1, $ty1)}]]
    }
    lassign $box x0 y0 x1 y1
    set width  [expr {$x1 - $x0}]
    set inside [cells_in $box]
    result "channel $from $side" [expr {$width <= $widest + $tolerance && [llength $inside] == 0}] \
        [format "%.2f um wide, %d cells inside" $width [llength $inside]]
}

# A strip north of a macro, from x0 to the macro's east edge, up to y1
if {[dict exists $target strips]} {
    foreach strip [dict get $target strips] {
        lassign $strip from side x0 y1
        lassign [box_um [[find_one $from] getBBox]] fx0 fy0 fx1 fy1
        set box    [list [expr {max($fx0, $x0)}] $fy1 $fx1 $y1]
        set height [expr {$y1 - $fy1}]
        set inside [cells_in $box]
        set logic  {}
        foreach inst $inside {
            if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
                lappend logic $inst
            }
        }
        result "strip $from $side" [expr {$height <= $widest + $tolerance && [llength $logic] == 0}] \
            [format "%.2f um high, %d cells inside" $height [llength $logic]]
    }
}

set on_macro 0
foreach inst $macros {
    incr on_macro [llength [cells_in [box_um [$inst getBBox]]]]
}
result "cells on macros" [expr {$on_macro == 0}] "$on_macro cells overlap a bank or SRAM"

if {[dict exists $target tap_strips]} {
    foreach strip [dict get $target tap_strips] {
        set logic {}
        foreach inst [cells_in $strip] {
            if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
                lappend logic $inst
            }
        }
        result "tap strip $strip" [expr {[llength $logic] == 0}] "[llength $logic] cells other than taps"
    }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set notch_x [expr {[dict exists $target outline] ? [lindex [dict get $target outline] 4] : $die_x1}]

# Edge of a pin box and its place along that edge
proc pin_edge {box} {
    lassign $box x0 y0 x1 y1
    set edge_gap 0.2
    if {$y0 <= $::die_y0 + $edge_gap} { return [list south [expr {($x0 + $x1) / 2}]] }
    if {$y1 >= $::die_y1 - $edge_gap} { return [list north [expr {($x0 + $x1) / 2}]] }
    if {$x0 <= $::die_x0 + $edge_gap} { return [list west  [expr {($y0 + $y1) / 2}]] }
    if {$x1 >= $::die_x1 - $edge_gap} { return [list east  [expr {($y0 + $y1) / 2}]] }
    if {abs($x1 - $::notch_x) <= $edge_gap} { return [list notch [expr {($y0 + $y1) / 2}]] }
    return [list inside 0]
}

set pin_layers [dict get $target pin_layers]
set misplaced [dict create]
set counted   [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set group ""
    dict for {pattern place} [dict get $target pins] {
        if {$group eq "" && [string match $pattern $name]} {
            set group $pattern
            lassign $place edge low high
        }
    }
    if {$group eq ""} {
        dict lappend misplaced "no group" $name
        continue
    }
    dict incr counted $group
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        dict lappend misplaced $group "$name has [llength $pins] pins"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    lassign [pin_edge [box_um $shape]] side along
    if {$side ne $edge || $along < $low || $along > $high || $layer ni $pin_layers} {
        dict lappend misplaced $group [format "%s %s %.2f %s" $name $side $along $layer]
    }
}
dict for {pattern place} [dict get $target pins] {
    set count [expr {[dict exists $counted $pattern] ? [dict get $counted $pattern] : 0}]
    set wrong [expr {[dict exists $misplaced $pattern] ? [dict get $misplaced $pattern] : {}}]
    result "pins $pattern" [expr {$count > 0 && [llength $wrong] == 0}] \
        "$count on $place, [llength $wrong] off it [lrange $wrong 0 2]"
}
if {[dict exists $misplaced "no group"]} {
    result "pins in groups" 0 [lrange [dict get $misplaced "no group"] 0 4]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each chain runs from scan_in[k] through scan flops, joined QN to SI through
# any buffers or inverters that repair added, to scan_out[k]. The joins are
# traced back from each scan input to its source, which is unique. Every chain
# keeps to one clock, every scan flop is in exactly one chain, and a
# synchronizer's first stage is followed by its second.

# A buffer or inverter: one input, one output and no state
proc is_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isSequential]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT  { incr inputs }
            OUTPUT { incr outputs }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# The source of a scan input's net: a scan flop, a port or a bank pin
proc scan_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        set pin  [[$driver getMTerm] getName]
        if {[is_buffer $inst]} {
            set net "NULL"
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                }
            }
        } elseif {[string match SDF* [[$inst getMaster] getName]]} {
            return [list flop [$inst getName]]
        } else {
            return [list pin "[$inst getName]/$pin"]
        }
    }
    return [list none open]
}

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
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                if {$next eq "NULL" || [[$input getMTerm] getSigType] eq "CLOCK"} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return none
}

# Sinks of each source: scan flops, scan output ports and bank scan inputs
set sinks [dict create]
set clock_of [dict create]
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set name [$inst getName]
        dict lappend sinks [scan_source [[$inst findITerm SI] getNet]] [list flop $name]
        dict set clock_of $name [clock_root [$inst findITerm CLK]]
    }
}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        dict lappend sinks [scan_source [$bterm getNet]] [list port [$bterm getName]]
    }
}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[string match scan_in* $pin]} {
            dict lappend sinks [scan_source [$iterm getNet]] [list pin "[$inst getName]/$pin"]
        }
    }
}

proc sinks_of {source} {
    expr {[dict exists $::sinks $source] ? [dict get $::sinks $source] : {}}
}

set bank_ports   [dict get $target bank_ports]
set chain_clocks [dict get $target chains]
set chained      [dict create]
set top_chain    0
for {set bit 0} {[$block findBTerm "scan_in\[$bit\]"] ne "NULL"} {incr bit} {
    set bank [lindex $bank_ports [expr {$bit / 6}]]
    if {$bank ne ""} {
        set lane [expr {$bit % 6}]
        set into [sinks_of [list port "scan_in\[$bit\]"]]
        set from [sinks_of [list pin "$bank/scan_out\[$lane\]"]]
        set ok [expr {$into eq [list [list pin "$bank/scan_in\[$lane\]"]] && $from eq [list [list port "scan_out\[$bit\]"]]}]
        result "scan port $bit" $ok "drives $into, $bank/scan_out\[$lane\] drives $from"
        continue
    }

    set clock [lindex $chain_clocks $top_chain]
    incr top_chain
    set length 0
    set problems {}
    set next [sinks_of [list port "scan_in\[$bit\]"]]
    while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
        set name [lindex $next 0 1]
        if {[dict exists $chained $name]} {
            lappend problems "$name met twice"
            break
        }
        dict set chained $name 1
        incr length
        if {[dict get $clock_of $name] ne $clock} {
            lappend problems "$name on [dict get $clock_of $name]"
        }
        set next [sinks_of [list flop $name]]
        if {[regexp {^(.*sync\.)(sync|stage)_first(.*)$} $name -> head kind tail] &&
            $next ne [list [list flop "$head${kind}_second$tail"]]} {
            lappend problems "$name followed by $next"
        }
    }
    if {$next ne [list [list port "scan_out\[$bit\]"]]} {
        lappend problems "ends at [expr {[llength $next] ? [lrange $next 0 1] : {nothing}}]"
    }
    result "chain $bit" [expr {$length > 0 && [llength $problems] == 0}] "$length flops on $clock [lrange $problems 0 2]"
}

result "top chains" [expr {$top_chain == [llength $chain_clocks]}] "$top_chain (target [llength $chain_clocks])"
set missed {}
dict for {name clock} $clock_of {
    if {![dict exists $chained $name]} {
        lappend missed $name
    }
}
result "flops in chains" [expr {[llength $missed] == 0}] "[llength $missed] scan flops in no chain [lrange $missed 0 2]"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------
# The flow's signal layers end at the level's top layer, which sign-off's
# limit also names, and the supply grid ends at the supply limit.

set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result "signal top layer" [expr {$top_layer eq [dict get $target top_layer] && $top_layer eq $limit(top_layer)}] \
    "$top_layer (target [dict get $target top_layer], limit $limit(top_layer))"

set highest 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
            }
        }
    }
}
set supply_layer [[$tech findRoutingLayer $highest] getName]
result "supply top layer" [expr {$supply_layer eq [dict get $target supply] && $supply_layer eq $limit(top_supply_layer)}] \
    "$supply_layer (target [dict get $target supply], limit $limit(top_supply_layer))"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
    puts "floorplan check of $level: $failures failed"
    exit 1
}
puts "floorplan check of $level: all passed"
exit 0

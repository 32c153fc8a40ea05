# =============================================================================
# floorplan.tcl  oqm_bank die, macros, pins, taps, grid and scan flops
# =============================================================================

source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/scan.tcl

read_netlist $::env(STAGE_INPUT)

# -----------------------------------------------------------------------------
# Die and rows
# -----------------------------------------------------------------------------
# The outline is sized for 64% utilization, as the run record Bank outline
# derives, and holds 800 entries. Its width is a multiple of the site
# (0.054 um) and of the M5 pitch (0.048 um), its height of the row (0.27 um).
# The core keeps four rows clear inside the die, so the M5 straps end short
# of the pins on the north edge.

set die_width  162.0
set die_height 162.0
set core_margin 1.08

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
read_constraints
source $::env(LEVEL_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# -----------------------------------------------------------------------------
# SRAMs
# -----------------------------------------------------------------------------
# One row along the south edge: the four tag macros in the west, the four link
# macros in the east. Each pair faces its pins (west edge, M4) across a shared
# channel, the west macro mirrored, and the pairs stand back to back.
#
# The done, sw and xb flops are left to the placer. Held in a block over the
# link pairs, they stretched every slot's write decode and the work search
# across the core, and routing overflowed.

set tag_macros  [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram_256x64" *] { get_full_name $cell }]]
set link_macros [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeram7_256x32" *] { get_full_name $cell }]]
if {[llength $tag_macros] != 4 || [llength $link_macros] != 4} {
    error "expected four tag and four link macros, found [llength $tag_macros] and [llength $link_macros]"
}

set tag_channel  8.0
set link_channel 8.0
set pairs [list \
    [lrange $tag_macros  0 1] $tag_channel \
    [lrange $tag_macros  2 3] $tag_channel \
    [lrange $link_macros 0 1] $link_channel \
    [lrange $link_macros 2 3] $link_channel]

proc macro_width {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set used 0.0
foreach {pair channel} $pairs {
    set used [expr {$used + [macro_width [lindex $pair 0]] + $channel + [macro_width [lindex $pair 1]]}]
}
set gap [expr {($core_right - $core_left - $used) / 3}]

set x $core_left
foreach {pair channel} $pairs {
    lassign $pair west east
    place_macro -macro_name $west -location [list $x $core_bottom] -orientation MY
    set x [expr {$x + [macro_width $west] + $channel}]
    place_macro -macro_name $east -location [list $x $core_bottom] -orientation R0
    set x [expr {$x + [macro_width $east] + $gap}]
}

# No cell stands between the macros. The pin channels are left to the wires
# of the pins, and cells in the gaps behind the macros could reach the logic
# above only over the macros, where M2 to M4 are closed.
set macro_top [expr {$core_bottom + double([[[$block findInst [lindex $tag_macros 0]] getMaster] getHeight]) / $dbu}]
set row_of_macros [concat $tag_macros $link_macros]
set gaps {}
foreach west [lrange $row_of_macros 0 end-1] east [lrange $row_of_macros 1 end] {
    lappend gaps [list [[[$block findInst $west] getBBox] xMax] [[[$block findInst $east] getBBox] xMin]]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every pin lies in the middle of the north edge on M5, facing the top's middle
# band. The clock pin stands alone at the centre. The interfaces follow each
# other from west to east, each bus in bit order: work-adds and marks from the
# crossbar, then moves, releases, events and status, then reset and scan.

set interfaces {add_* mark_* mi_* mo_* rel_* evt_* stat_* rst_n scan_*}
set ports {}
foreach pattern $interfaces {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
        if {$port ni $ports} {
            lappend ports $port
        }
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $ports && $name ne "clk"} {
        error "port $name belongs to no interface group"
    }
}

set pin_pitch  0.144
set clock_gap  2.0
set centre     [expr {($core_left + $core_right) / 2}]
set west_count [expr {[llength $ports] / 2}]
set x [expr {$centre - $clock_gap / 2 - $west_count * $pin_pitch}]
set die_top    [expr {double([[$block getDieArea] yMax]) / $dbu}]

foreach port $ports {
    if {$port eq [lindex $ports $west_count]} {
        set x [expr {$centre + $clock_gap / 2}]
    }
    place_pin -pin_name $port -layer M5 -location [list $x $die_top] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
}
place_pin -pin_name clk -layer M5 -location [list $centre $die_top] -force_to_die_boundary

# -----------------------------------------------------------------------------
# Taps and keep-outs
# -----------------------------------------------------------------------------
# Rows stop 1 um short of each macro's sides and four rows above it, and none
# lie between the macros.

cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x 1.0 -halo_width_y 1.08
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach gap $gaps {
        lassign $gap gap_west gap_east
        if {[$box xMin] >= $gap_west && [$box xMax] <= $gap_east && [$box yMin] < [expr {round($macro_top * $dbu)}]} {
            odb::dbRow_destroy $row
            break
        }
    }
}
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 1.0 -halo_width_y 1.08

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
# Each DFFHQN becomes its scan twin SDFH before placement, with its scan enable
# on scan_en. The chains are stitched by place after global placement.

puts "scan flops: [scan_replace DFFHQN SDFH scan_en]"

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

source $::env(LEVEL_DIR)/pdn.tcl

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

report_stage floorplan
save_stage floorplan

# =============================================================================
# views.tcl  abstract LEF or one corner's timing model of a level
# =============================================================================

source $::env(FLOW_LIB)/stage.tcl

set views    $::env(BUILD_DIR)/views
set database $::env(BUILD_DIR)/$::env(STAGE).odb
file mkdir $views

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every layer that the level uses is blocked over the whole die, so the level
# above routes across it only on higher layers.

if {$::env(VIEW) eq "abstract"} {
    read_stage $database
    set lef $views/$::env(LEVEL).lef
    write_abstract_lef -bloat_occupied_layers $lef

    # The abstract blocks the outline's bounding box on every layer. An outline
    # with a notch (the top's L) gets its blockages cut back to the outline, so
    # that the chip can place and route in the notch.
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set points [[$block getDieAreaPolygon] getPoints]
    if {[llength [lsort -unique $points]] > 4} {
        set die [$block getDieArea]
        set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
            format %g [expr {double($value) / $dbu}]
        }]
        set corners [lmap point $points {
            format "%g %g" [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]
        }]
        set file [open $lef]
        set text [read $file]
        close $file
        set cuts [regsub -all "RECT\\s+[join $box {\s+}]\\s*;" $text "POLYGON [join $corners { }] ;" text]
        if {$cuts == 0} {
            error "no blockage of the bounding box $box in $lef"
        }
        set file [open $lef w]
        puts -nonewline $file $text
        close $file
        puts "abstract: $cuts blockages cut back to the outline"
    }
    exit
}

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------
# One corner alone. Behind the clock tree the port delays count from the mean
# register clock, and the parasitics are those that the stage extracted.

set corner $::env(CORNER)
read_stage_corners $database [list $corner]

set ::clock_tree_built [expr {$::env(STAGE) ni {floorplan place}}]
read_constraints
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set parasitics $::env(BUILD_DIR)/$::env(STAGE).spef
if {[file exists $parasitics]} {
    read_spef $parasitics
} else {
    estimate_parasitics -placement
}

set suffix [dict get {slow "" typical _typical fast _fast} $corner]
write_timing_model -corner $corner -library_name $::env(LEVEL)$suffix -cell_name $::env(TOP) \
    $views/$::env(LEVEL)$suffix.lib

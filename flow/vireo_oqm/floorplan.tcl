# =============================================================================
# floorplan.tcl  vireo_oqm outline, macros, pins, keep-outs, grid, scan
# =============================================================================

source $::env(FLOW_LIB)/stage.tcl
source $::env(FLOW_LIB)/scan.tcl

read_netlist $::env(STAGE_INPUT)

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# An L whose northeast notch holds the packet buffer. The die is the polygon
# itself, so nothing of the block, rows and grid included, enters the notch.
# The core keeps four rows clear inside the die on every side.

set die_width   520.0
set die_height  381.0
set notch_x     365.0
set notch_y     188.0
set core_margin 1.08

set outline [list 0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
set core_nx [expr {$notch_x - $core_margin}]
set core_ny [expr {$notch_y - $core_margin}]
set core [list $core_x0 $core_y0  $core_x1 $core_y0  $core_x1 $core_ny  $core_nx $core_ny  $core_nx $core_y1  $core_x0 $core_y1]

initialize_floorplan -site asap7sc7p5t -die_area $outline -core_area $core
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
read_constraints
source $::env(LEVEL_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The core as the rows and sites left it
set core_box [$block getCoreArea]
set core_x1  [expr {double([$core_box xMax]) / $dbu}]
set core_y1  [expr {double([$core_box yMax]) / $dbu}]

# Box {x0 y0 x1 y1} of a placed instance, in microns
proc inst_box {name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [[$block findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }
}

# Instances of one master, sorted by name, of which exactly $count must exist
proc instances_of {master count} {
    set names [lsort -dictionary [lmap cell [get_cells -hierarchical -filter "ref_name == $master" *] { get_full_name $cell }]]
    if {[llength $names] != $count} {
        error "expected $count instances of $master, found [llength $names]: $names"
    }
    return $names
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

# -----------------------------------------------------------------------------
# Banks
# -----------------------------------------------------------------------------
# Three banks stand along the south leg with their pins north, facing the
# middle band that holds the crossbar, core table, move pool and the clock
# distribution point. The fourth stands above the band at the north edge,
# mirrored in x so that its pins face south into the same band. The south
# strip holds the core-port registers, and the west strip beside the upper
# bank the work-add and control inputs.
#
# The three lower banks share the core's width, with equal channels of at
# most 12 um between them. They stand on the south strip of 15 um, which
# leaves a strip of 12 um between u_bank2 and the notch.

set row_height   0.27
set west_strip   5.0
set south_strip  15.0
set bank_channel 12.0

# Down to the row or site grid, counted from the core's corner
proc snap {value step} {
    set origin $::core_margin
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

set banks [instances_of oqm_bank 4]
lassign [master_size oqm_bank] bank_width bank_height

# place_macro puts a macro's x on the M5 pitch, so the row is laid out on it.
set m5_pitch   0.048
set lower_x0   [expr {ceil($core_x0 / $m5_pitch) * $m5_pitch}]
set lower_room [expr {$core_x1 - $lower_x0 - 3 * $bank_width}]
if {$lower_room < 0} {
    error "three banks of $bank_width um do not fit in the core's width of [expr {$core_x1 - $core_x0}] um"
}
set bank_channel [expr {floor(min($bank_channel, $lower_room / 2) / $m5_pitch) * $m5_pitch}]
set bank_y [snap [expr {min($south_strip, $core_ny - $bank_height)}] $row_height]
for {set k 0} {$k < 3} {incr k} {
    set x [expr {$lower_x0 + $k * ($bank_width + $bank_channel)}]
    place_macro -macro_name [lindex $banks $k] -location [list $x $bank_y] -orientation R0
}
set band_bottom [expr {$bank_y + $bank_height}]

set upper_y [snap [expr {$core_y1 - $bank_height}] $row_height]
place_macro -macro_name [lindex $banks 3] -location [list $west_strip $upper_y] -orientation MX
puts [format "banks: lower row at y %.2f with channels of %.3f um, middle band %.2f to %.2f um" \
    $bank_y $bank_channel $band_bottom $upper_y]

# -----------------------------------------------------------------------------
# Free-index FIFO and descriptor store
# -----------------------------------------------------------------------------
# Both sit in the inner corner above the band. The FIFO stands just east of
# the upper bank with its pins east (MY); neither faces the other with pins,
# so the channel between them is kept narrow. The work-add path and the
# FIFO's buffers fill the gap between the FIFO and the store. The store is two
# mirrored pairs chosen by the index's low bit. In each pair both macros face
# an 8 um pin channel, and the pairs stand back to back, 1.3 um apart, since
# the router warns of abutting macros' obstructions. The strip between the
# store and the notch is left to egress and control. The store stands at
# the north edge, as low as 198 um where the outline allows.

set fifo_channel 2.16
set fifo_y       240.0
set wa_gap       15.75
set store_y      198.0
set pair_channel 8.0
set pair_gap     1.296

set fifo [lindex [instances_of fakeram7_256x256 1] 0]
lassign [master_size fakeram7_256x256] fifo_width fifo_height
set fifo_x [expr {[lindex [inst_box [lindex $banks 3]] 2] + $fifo_channel}]
place_macro -macro_name $fifo -location [list $fifo_x $fifo_y] -orientation MY

set store [instances_of fakeram7_2048x39 4]
lassign [master_size fakeram7_2048x39] store_width store_height
set store_y [snap [expr {max($store_y, $core_y1 - $store_height)}] $row_height]
if {$store_y + $store_height > $core_y1} {
    set store_y [expr {$store_y - $row_height}]
}

# Pairs {west east} by the index's low bit: the low half of the word west
set pairs {}
foreach pair {0 1} {
    set west [lsearch -all -inline -glob $store "*pair\\\[$pair\\\]*u_low*"]
    set east [lsearch -all -inline -glob $store "*pair\\\[$pair\\\]*u_high*"]
    if {[llength $west] != 1 || [llength $east] != 1} {
        error "descriptor pair $pair: expected one low and one high macro, found $west and $east"
    }
    lappend pairs [concat $west $east]
}

set x [expr {$fifo_x + $fifo_width + $wa_gap}]
foreach pair $pairs {
    lassign $pair west east
    place_macro -macro_name $west -location [list $x $store_y] -orientation MY
    set x [expr {$x + $store_width + $pair_channel}]
    place_macro -macro_name $east -location [list $x $store_y] -orientation R0
    set x [expr {$x + $store_width + $pair_gap}]
}
set x [expr {$x - $pair_gap}]
puts [format "store: x to %.2f at y %.2f, %.2f um left to the notch" $x $store_y [expr {$core_nx - $x}]]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# Plain channels hold no cells: between the banks, between u_bank2 and the
# east edge, beside the FIFO, and the store's pin channels, as well as the
# strip between u_bank3 and the north edge. Each gets a placement blockage,
# and its rows are cut away, so that it gets no taps either. A channel that
# the banks' size has closed gets none.

proc keep_out {x0 y0 x1 y1} {
    if {$x1 - $x0 < 0.05 || $y1 - $y0 < 0.05} {
        return
    }
    create_blockage -region [list $x0 $y0 $x1 $y1]

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set left  [expr {round($x0 * $dbu)}]
    set right [expr {round($x1 * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right ||
            [$box yMax] <= round($y0 * $dbu) || [$box yMin] >= round($y1 * $dbu)} {
            continue
        }
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set step   [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set before [expr {($left - $origin_x) / $step}]
        set after  [expr {[$box xMax] - $right}]
        odb::dbRow_destroy $row
        if {$before > 0} {
            odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $before $step
        }
        if {$after > 0} {
            set start [expr {$origin_x + (($right - $origin_x + $step - 1) / $step) * $step}]
            set count [expr {([$box xMax] - $start) / $step}]
            if {$count > 0} {
                odb::dbRow_create $block ${name}_e $site $start $origin_y $orient HORIZONTAL $count $step
            }
        }
    }
}

lassign [inst_box [lindex $banks 0]] b0_x0 b0_y0 b0_x1 b0_y1
lassign [inst_box [lindex $banks 1]] b1_x0 b1_y0 b1_x1 b1_y1
lassign [inst_box [lindex $banks 2]] b2_x0 b2_y0 b2_x1 b2_y1
lassign [inst_box [lindex $banks 3]] b3_x0 b3_y0 b3_x1 b3_y1
lassign [inst_box $fifo] fifo_x0 fifo_y0 fifo_x1 fifo_y1

keep_out $b0_x1 $b0_y0 $b1_x0 $b0_y1
keep_out $b1_x1 $b1_y0 $b2_x0 $b1_y1
keep_out $b2_x1 $b2_y0 $die_width $notch_y
keep_out $b3_x1 $fifo_y0 $fifo_x0 $fifo_y1
keep_out $b3_x0 $b3_y1 $b3_x1 $die_height

foreach pair $pairs {
    lassign [inst_box [lindex $pair 0]] west_x0 west_y0 west_x1 west_y1
    lassign [inst_box [lindex $pair 1]] east_x0 east_y0 east_x1 east_y1
    keep_out $west_x1 $west_y0 $east_x0 $west_y1
}
lassign [inst_box [lindex $pairs 0 1]] gap_x0 gap_y0 gap_x1 gap_y1
lassign [inst_box [lindex $pairs 1 0]] next_x0
keep_out $gap_x1 $gap_y0 $next_x0 $gap_y1

# The strip between u_bank2 and the notch carries the bank's port wires west
# to the band, and holds no cells.
keep_out $core_nx $b2_y1 $die_width $notch_y

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Every port belongs to one group below. The clock arrives from the chip
# spine at the middle of the south edge, the core-cluster ports spread over
# the south edge in cluster order, work-add and control take the west edge of
# the short leg and scan the west edge of the long leg. Pins on horizontal
# edges are on M5 and those on vertical edges on M4.

set groups {}
foreach pattern {clk rst_n cc?_* wa_* ctl_* eg_* scan_*} {
    foreach port [get_ports $pattern] {
        dict set groups [get_full_name $port] $pattern
    }
}
foreach port [get_ports *] {
    if {![dict exists $groups [get_full_name $port]]} {
        error "port [get_full_name $port] belongs to no pin group"
    }
}

set clock_x [expr {$die_width / 2}]
place_pin -pin_name clk   -layer M5 -location [list $clock_x 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$clock_x + 1.0}] 0] -force_to_die_boundary

set cluster_span [expr {$die_width / 8}]
set cluster_half 12.0
for {set n 0} {$n < 8} {incr n} {
    set centre [expr {($n + 0.5) * $cluster_span}]
    set_io_pin_constraint -pin_names [get_ports cc${n}_*] \
        -region bottom:[expr {$centre - $cluster_half}]-[expr {$centre + $cluster_half}]
}

set_io_pin_constraint -pin_names [get_ports ctl_*]  -region left:[expr {$notch_y + 3}]-245
set_io_pin_constraint -pin_names [get_ports wa_*]   -region left:250-[expr {$die_height - 2}]

# A lower bank's six chains end on the die edge nearest its pins, which lie
# along the middle of its north edge: u_bank0's on the west edge beside the
# band, u_bank1's on the south edge under it, u_bank2's on the east edge
# below the notch. Scan ports get 40% of the period in the functional mode,
# and at the west edge u_bank2's chains cost up to 460 um of wire. The upper
# bank's chains and the top's own take the rest of the long leg's west edge.
set scan_regions [list \
    left:[expr {$band_bottom - 36.0}]-[expr {$band_bottom - 1.0}] \
    bottom:187.0-203.0 \
    right:[expr {$band_bottom - 36.0}]-[expr {$notch_y - 1.0}]]
set scan_groups {}
for {set k 0} {$k < 3} {incr k} {
    set bits {}
    for {set bit [expr {6 * $k}]} {$bit < 6 * $k + 6} {incr bit} {
        lappend bits "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    set_io_pin_constraint -pin_names [get_ports $bits] -region [lindex $scan_regions $k]
    lappend scan_groups {*}$bits
}
set west_scan {}
foreach port [get_ports scan_*] {
    if {[get_full_name $port] ni [lmap bit $scan_groups { string map {\\ {}} $bit }]} {
        lappend west_scan $port
    }
}
set_io_pin_constraint -pin_names $west_scan -region left:$south_strip-[expr {$band_bottom - 40.0}]

# Egress faces the packet buffer on the notch's west edge, beside the egress
# registers east of the store. The router's checker marks a pin that touches
# an inner edge of the outline, so these pins end 0.1 um short of the edge.
set notch_gap  0.1
set eg_pitch   0.384
set eg_length  0.084
set eg_ports   [list eg_valid eg_ready]
for {set bit 0} {$bit < [llength [get_ports eg_data*]]} {incr bit} {
    lappend eg_ports "eg_data\[$bit\]"
}
set m4_tracks  [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0]
set m4_origin  [expr {double([lindex $m4_tracks 0]) / $dbu}]
set m4_step    [expr {double([lindex $m4_tracks 2]) / $dbu}]
set eg_x       [expr {$notch_x - $notch_gap - $eg_length / 2}]
set eg_y       [expr {$store_y + $store_height / 2 - [llength $eg_ports] * $eg_pitch / 2}]
foreach port $eg_ports {
    set track [expr {round(($eg_y - $m4_origin) / $m4_step)}]
    place_pin -pin_name $port -layer M4 -location [list $eg_x [expr {$m4_origin + $track * $m4_step}]] \
        -pin_size [list $eg_length 0.024]
    set eg_y [expr {$eg_y + $eg_pitch}]
}

place_pins -hor_layers M4 -ver_layers M5

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Rows stop four rows short of every macro on each side.

tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -distance 25 -halo_width_x 1.08 -halo_width_y 1.08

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

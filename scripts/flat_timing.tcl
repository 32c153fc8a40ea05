# =============================================================================
# flat_timing.tcl  flat timing of the top with its hardened blocks
# =============================================================================
# Run in the layout tool with one corner's Liberty, once for each mode and
# corner. Every result is printed as MEASURE NAME VALUE LIMIT PASS|FAIL, and
# the exit code is 1 if any result fails or an input is missing. The lines
# are also written to summary.txt, whose last line closes the run.

set mode      $::env(MODE)
set corner    $::env(CORNER)
set top       $::env(TOP)
set clock     $::env(CLOCK)
set out       $::env(OUT_DIR)
set estimate  [expr {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "1"}]

set skew_limit           $::env(SKEW_LIMIT)
set partition_skew_limit $::env(PARTITION_SKEW_LIMIT)
set insertion_limit      $::env(INSERTION_LIMIT)

file mkdir $out
file delete $out/summary.txt
set failures 0

# A figure against its limit; the first kind must not exceed the limit,
# the second must reach it
proc measure {name value limit kind} {
    if {$kind eq "most"} {
        set ok [expr {$value <= $limit}]
    } else {
        set ok [expr {$value >= $limit}]
    }
    if {!$ok} {
        incr ::failures
    }
    set line [format "MEASURE %s %.1f %g %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
    if {$::estimate} {
        append line " estimate"
    }
    puts $line
    puts $::summary $line
}

# A run that stops ends its summary with the same line, so that a summary
# without a last line is known to be cut short
proc stop {message} {
    set line "FAIL flat_timing/$::mode/$::corner: $message"
    puts $line
    if {![info exists ::summary]} {
        set ::summary [open $::out/summary.txt w]
    }
    puts $::summary $line
    close $::summary
    exit 1
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
# Every file must exist. The top's parasitics may be missing only when the
# run is declared an estimate, whose results are then marked as such.

set blocks         $::env(BLOCKS)
set block_netlists $::env(BLOCK_NETLISTS)
set block_spefs    $::env(BLOCK_SPEFS)
set top_netlist    $::env(TOP_NETLIST)
set top_spef       $::env(TOP_SPEF)
set sdc            $::env(SDC)

if {[llength $blocks] == 0 || [llength $blocks] != [llength $block_netlists] ||
    [llength $blocks] != [llength $block_spefs]} {
    stop "each block needs one netlist and one SPEF: $blocks / $block_netlists / $block_spefs"
}
set missing {}
foreach file [concat $::env(LIB_FILES) $top_netlist $block_netlists $block_spefs $sdc] {
    if {![file isfile $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    stop "missing [join $missing {, }]"
}
if {![file isfile $top_spef]} {
    if {!$estimate} {
        stop "no parasitics for the top: $top_spef (ESTIMATE=1 runs without them, as an estimate)"
    }
    puts "ESTIMATE the top's nets carry no extracted parasitics ($top_spef is missing)"
    set top_spef ""
} elseif {$estimate} {
    puts "ESTIMATE the top's parasitics come from $top_spef"
}

# Instances of each block in the top's netlist
set netlist_file [open $top_netlist]
set netlist_text [read $netlist_file]
close $netlist_file
set instances {}
foreach block $blocks spef $block_spefs {
    set found [regexp -all -inline -line "^\\s*$block\\s+\\\\?(\\S+)\\s*\\(" $netlist_text]
    if {![llength $found]} {
        stop "$top_netlist instantiates no $block"
    }
    foreach {line name} $found {
        lappend instances [list $name $block $spef]
    }
}
unset netlist_text
puts "instances: [lmap instance $instances { lindex $instance 0 }]"

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $top_netlist
foreach netlist $block_netlists {
    read_verilog $netlist
}
link_design $top

if {$top_spef ne ""} {
    read_spef $top_spef
}
foreach instance $instances {
    lassign $instance name block spef
    read_spef -path $name $spef
}

# Every driven net with a load carries parasitics, unless the top's are
# missing in an estimate. Unread inputs and unused outputs (SRAM bits, adder
# carries) have no load and are let pass.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    stop "no count of unannotated drivers in: $annotation"
}
set unannotated {}
foreach line [lrange [split [string trim $annotation] \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set object [get_pins -quiet $name]
    if {![llength $object]} {
        set object [get_ports -quiet $name]
    }
    if {![llength $object]} {
        stop "unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} {
        continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads > 0} {
        lappend unannotated $name
    }
}
puts "unannotated drivers: $listed, of which [llength $unannotated] have loads"
if {[llength $unannotated] && $top_spef ne ""} {
    set file [open $out/unannotated.rpt w]
    puts $file [join $unannotated \n]
    close $file
    stop "[llength $unannotated] driven nets carry no parasitics, listed in $out/unannotated.rpt"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set summary [open $out/summary.txt w]
puts $summary "mode $mode, corner $corner, top $top_netlist, parasitics [expr {$top_spef eq {} ? {none} : $top_spef}]"

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/hold.rpt

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns  [total_negative_slack -min]
foreach {label value} [list setup_tns $setup_tns hold_tns $hold_tns] {
    set line [format "INFO flat_%s/%s/%s %.1f" $label $mode $corner $value]
    puts $line
    puts $summary $line
}
measure flat_setup_wns/$mode/$corner $setup_wns 0 least
measure flat_hold_wns/$mode/$corner $hold_wns 0 least

# -----------------------------------------------------------------------------
# Clock sinks
# -----------------------------------------------------------------------------
# Every flop and SRAM clock pin of the clock, clock gates aside. Arrivals are
# those of the edge that each register takes, early with the early derates
# and late with the late ones, from the block's clock pin.

set sinks {}
foreach {edge option} {rise -rise_clock fall -fall_clock} {
    foreach pin [all_registers -clock_pins $option $clock] {
        set instance [get_property $pin instance]
        if {[get_property $instance is_clock_gate]} {
            continue
        }
        set name [get_full_name $pin]
        if {[dict exists $sinks $name]} {
            continue
        }
        set memory [expr {[get_property $instance is_memory] || [get_property $instance is_macro]}]
        dict set sinks $name [list $pin $edge $memory]
    }
}
if {![dict size $sinks]} {
    stop "no register is clocked by $clock"
}

# Group of a sink: the block instance that holds it, or the top
proc group_of {name} {
    foreach instance $::instances {
        set prefix "[lindex $instance 0]/"
        if {[string equal -length [string length $prefix] $prefix $name]} {
            return [lindex $instance 0]
        }
    }
    return top
}

set groups [dict create]
set no_arrival {}
set derated 0
set arrivals [open $out/arrivals.tsv w]
puts $arrivals "group\tsram\tpin\tearly_ps\tlate_ps"
dict for {name sink} $sinks {
    lassign $sink pin edge memory
    set early [get_property $pin arrival_min_$edge]
    set late  [get_property $pin arrival_max_$edge]
    if {![string is double -strict $early] || ![string is double -strict $late] ||
        abs($early) > 1e9 || abs($late) > 1e9} {
        lappend no_arrival $name
        continue
    }
    if {$late - $early > 0.01} {
        set derated 1
    }
    set group [group_of $name]
    set record [list $pin $edge $early $late]
    dict lappend groups $group $record
    dict lappend groups all $record
    if {$memory} {
        dict lappend groups sram $record
    }
    puts $arrivals [format "%s\t%d\t%s\t%.2f\t%.2f" $group $memory $name $early $late]
}
close $arrivals

if {[llength $no_arrival]} {
    stop "[llength $no_arrival] clock pins of $clock have no arrival: [lrange $no_arrival 0 4]"
}
if {!$derated} {
    stop "early and late arrivals agree at every sink, so the constraints set no derate"
}
foreach group [concat all top sram [lmap instance $instances { lindex $instance 0 }]] {
    if {![dict exists $groups $group]} {
        stop "the group $group holds no clock sink of $clock"
    }
}

# -----------------------------------------------------------------------------
# Common part of the tree
# -----------------------------------------------------------------------------
# The derates on the part of the tree that all sinks of a group have in
# common cancel between any two of them, so that part's late minus early
# arrival is taken off the group's spread. The common part of the whole group can only be
# shorter than that of any pair in it, so the figure never reads low.

# Driver pins from the root to the net of this pin, root first
proc clock_path {pin} {
    set net [get_property $pin net]
    set key [get_full_name $net]
    if {[info exists ::clock_paths($key)]} {
        return $::clock_paths($key)
    }
    set drivers [get_pins -of_objects $net -filter "direction == output"]

    # A net inside a block instance is driven across its boundary, which only
    # report_net follows
    if {[llength $drivers] == 0} {
        with_output_to_variable text {report_net $key}
        if {[regexp {Driver pins\s*\n\s*(\S+) output} $text -> driver_name]} {
            set drivers [get_pins -quiet $driver_name]
        }
    }

    if {[llength $drivers] == 0} {
        set path {}
    } elseif {[llength $drivers] > 1} {
        error "clock net $key has [llength $drivers] drivers"
    } else {
        set driver [lindex $drivers 0]
        set path [concat [clock_path [clock_input $driver]] [list $driver]]
    }
    set ::clock_paths($key) $path
    return $path
}

# Input pin through which the clock reaches a driver pin
proc clock_input {driver} {
    set inputs [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
    set clock_inputs {}
    foreach input $inputs {
        if {[get_property $input is_clock]} {
            lappend clock_inputs $input
        }
    }
    if {[llength $clock_inputs] == 1} {
        return [lindex $clock_inputs 0]
    }
    if {[llength $inputs] == 1} {
        return [lindex $inputs 0]
    }
    error "no single clock input on [get_full_name [get_property $driver instance]]"
}

# {pin credit} of the deepest pin that every sink of the records shares
proc common_credit {records} {
    set common {}
    set first 1
    foreach record $records {
        set path [clock_path [lindex $record 0]]
        if {$first} {
            set common $path
            set first 0
            continue
        }
        set length 0
        foreach a $common b $path {
            if {$a eq "" || $b eq "" || $a ne $b} {
                break
            }
            incr length
        }
        set common [lrange $common 0 [expr {$length - 1}]]
    }
    if {![llength $common]} {
        return [list $::clock 0.0]
    }
    set pin [lindex $common end]
    set credit {}
    foreach edge {rise fall} {
        set early [get_property $pin arrival_min_$edge]
        set late  [get_property $pin arrival_max_$edge]
        if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e9} {
            lappend credit [expr {$late - $early}]
        }
    }
    if {![llength $credit]} {
        error "no arrival at the common clock pin [get_full_name $pin]"
    }
    list [get_full_name $pin] [tcl::mathfunc::min {*}$credit]
}

# -----------------------------------------------------------------------------
# Skew and insertion
# -----------------------------------------------------------------------------

set table [list [format "%-8s %6s %9s %9s %9s %9s %8s %8s  %s" \
    group sinks earliest mean latest spread credit skew "common pin"]]
foreach group [concat all top sram [lmap instance $instances { lindex $instance 0 }]] {
    set records [dict get $groups $group]
    set early  [lmap record $records { lindex $record 2 }]
    set late   [lmap record $records { lindex $record 3 }]
    set middle [lmap a $early b $late { expr {($a + $b) / 2} }]
    set earliest [tcl::mathfunc::min {*}$early]
    set latest   [tcl::mathfunc::max {*}$late]
    set mean     [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}]
    set spread   [expr {$latest - $earliest}]
    lassign [common_credit $records] common_pin credit
    set skew [expr {$spread - $credit}]
    lappend table [format "%-8s %6d %9.1f %9.1f %9.1f %9.1f %8.1f %8.1f  %s" \
        $group [llength $records] $earliest $mean $latest $spread $credit $skew $common_pin]
    dict set skews $group $skew
    dict set latests $group $latest
}
set file [open $out/clock.txt w]
puts $file [join $table \n]
close $file
puts [join $table \n]

measure flat_insertion/$mode/$corner [dict get $latests all] $insertion_limit most
measure flat_skew/$mode/$corner [dict get $skews all] $skew_limit most
foreach instance $instances {
    set name [lindex $instance 0]
    measure flat_skew/$mode/$corner/$name [dict get $skews $name] $partition_skew_limit most
}

# -----------------------------------------------------------------------------
# Clock arrival at each instance
# -----------------------------------------------------------------------------
# The tree of every sink in an instance is followed back to the last driver
# outside it. The boundary pin on that driver's net takes the driver's own
# arrival, without the wire, so the arrival at the first clock cell inside,
# with the wire on both sides of the boundary, is given too. Arrivals are of
# the rising edge, early and late.

proc rise_arrivals {pins} {
    set early [lmap pin $pins { get_property $pin arrival_min_rise }]
    set late  [lmap pin $pins { get_property $pin arrival_max_rise }]
    foreach value [concat $early $late] {
        if {![string is double -strict $value] || abs($value) > 1e9} {
            stop "no clock arrival at [join [lmap pin $pins { get_full_name $pin }] ,]"
        }
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
}

foreach instance $instances {
    set name [lindex $instance 0]
    set prefix "$name/"
    set outside_drivers [dict create]
    set first_pins [dict create]
    foreach record [dict get $groups $name] {
        set sink [lindex $record 0]
        set path [clock_path $sink]
        set index [lsearch -glob [lmap pin $path { get_full_name $pin }] "$prefix*"]
        if {$index == 0} {
            stop "the clock of $name has no driver outside it"
        }
        if {$index < 0} {
            set driver [lindex $path end]
            set first $sink
        } else {
            set driver [lindex $path [expr {$index - 1}]]
            set first [lindex $path $index]
        }
        dict set outside_drivers [get_full_name $driver] $driver
        dict set first_pins [get_full_name $first] $first
    }

    set boundary {}
    dict for {driver_name driver} $outside_drivers {
        foreach pin [get_pins -quiet -of_objects [get_property $driver net]] {
            set pin_name [get_full_name $pin]
            if {[string first $prefix $pin_name] == 0 && $pin_name ni [lmap b $boundary { get_full_name $b }]} {
                lappend boundary $pin
            }
        }
    }
    if {![llength $boundary]} {
        stop "no boundary pin of $name on the nets of [join [dict keys $outside_drivers] ,]"
    }

    # A first cell that is itself a driver is timed at its clock input
    set first_inputs {}
    dict for {first_name first} $first_pins {
        if {[get_property $first direction] eq "output"} {
            set first [clock_input $first]
        }
        lappend first_inputs $first
    }

    foreach {label pins} [list clock_pin $boundary first_clock_cell $first_inputs] {
        lassign [rise_arrivals $pins] early late
        set line [format "INFO %s/%s/%s/%s %s early %.1f late %.1f" $label $mode $corner $name \
            [join [lsort [lmap pin $pins { get_full_name $pin }]] ,] $early $late]
        puts $line
        puts $summary $line
    }
}

# -----------------------------------------------------------------------------
# Paths across block boundaries
# -----------------------------------------------------------------------------
# Into each instance from the top, the other instances and the inputs, and
# out of it to the same, worst paths of both kinds.

set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict lappend clock_pins [group_of [get_full_name $pin]] $pin
}
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
    dict lappend data_pins [group_of [get_full_name $pin]] $pin
}
set crossings $out/crossings.rpt
close [open $crossings w]
foreach instance $instances {
    set name [lindex $instance 0]
    set inside_clock  [dict get $clock_pins $name]
    set inside_data   [dict get $data_pins $name]
    set outside_clock [all_inputs -no_clocks]
    set outside_data  [all_outputs]
    dict for {group pins} $clock_pins {
        if {$group ne $name} {
            lappend outside_clock {*}$pins
        }
    }
    dict for {group pins} $data_pins {
        if {$group ne $name} {
            lappend outside_data {*}$pins
        }
    }
    foreach {direction from to} [list into $outside_clock $inside_data out_of $inside_clock $outside_data] {
        set line [format "INFO crossing/%s/%s/%s/%s" $mode $corner $name $direction]
        set path_lines {}
        foreach {kind delay} {setup max hold min} {
            set ends [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
            set worst inf
            set worst_end {}
            foreach end $ends {
                set slack [get_property $end slack]
                if {$slack < $worst} {
                    set worst $slack
                    set worst_end $end
                }
            }
            append line [format " %s %s" $kind [expr {$worst eq "inf" ? "none" : [format %.1f $worst]}]]
            set path_line [format "INFO crossing_path/%s/%s/%s/%s %s" $mode $corner $name $direction $kind]
            if {$worst_end eq ""} {
                append path_line " none"
            } else {
                append path_line [format " %.1f from %s to %s" $worst \
                    [get_full_name [get_property $worst_end startpoint]] \
                    [get_full_name [get_property $worst_end endpoint]]]
            }
            lappend path_lines $path_line
            with_output_to_variable text {
                report_checks -path_delay $delay -from $from -to $to -group_path_count 3 -digits 1
            }
            set report [open $crossings a]
            puts $report "==== $name $direction $kind\n$text"
            close $report
        }
        foreach output [concat [list $line] $path_lines] {
            puts $output
            puts $summary $output
        }
    }
}

set line "flat timing $mode $corner: $failures failed"
puts $summary $line
close $summary
puts "$line, results in $out"
exit [expr {$failures > 0}]

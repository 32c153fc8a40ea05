# =============================================================================
# ir_layers.tcl  static drop of the top, and each layer's share
# =============================================================================
# Loads every instance of the top with the workload's power as sign-off counts
# it, and feeds each supply at its bump squares (scripts/bump_sources.py). The
# drop is solved once as built and once for each layer group made near ideal,
# so that the difference is that group's share. The bank's own drop from its
# sign-off report is added to give each rail's total. This is an estimate for
# choosing the grid; sign-off's ir check judges the design.

set out $::env(OUT)

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc read_text {path what} {
    if {![file readable $path]} { fail "no $what at $path" }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Libraries, with the bank's typical view from BANK_LIB
foreach lib $::env(TYPICAL_LIB_FILES) {
    if {[string match *oqm_bank_typical.lib $lib]} { set lib $::env(BANK_LIB) }
    if {![file readable $lib]} { fail "no Liberty file at $lib" }
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {![file readable $::env(SPEF)]} { fail "no parasitics at $::env(SPEF)" }
read_spef $::env(SPEF)

set block [ord::get_db_block]
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# -----------------------------------------------------------------------------
# Sign-off's power figures
# -----------------------------------------------------------------------------

# power_mw of each level from the run table
set figures [dict create]
foreach line [lrange [split [read_text $::env(FIGURES) "run table"] \n] 1 end] {
    lassign [split $line ,] level name value
    if {$name eq "power_mw"} { dict set figures $level $value }
}
foreach level {vireo_oqm oqm_bank} {
    if {![dict exists $figures $level] || ![string is double -strict [dict get $figures $level]]
        || [dict get $figures $level] <= 0} {
        fail "no power_mw of $level in $::env(FIGURES)"
    }
}
set bank_mw [dict get $figures oqm_bank]

# macro_mw of the [power] tables, which sign-off adds to each copy of the macro
set added [dict create]
foreach path $::env(MACRO_POWER_FILES) {
    set table ""
    foreach line [split [read_text $path "sign-off configuration"] \n] {
        if {[regexp {^\s*\[+\s*([^]\s]+)} $line -> table]} continue
        set key ""
        if {$table eq "power"} {
            regexp {^\s*macro_mw\.(\w+)\s*=\s*(\S+)} $line -> key value
        } elseif {$table eq ""} {
            regexp {^\s*power\.macro_mw\.(\w+)\s*=\s*(\S+)} $line -> key value
        }
        if {$key eq ""} continue
        if {![string is double -strict $value] || $value <= 0} {
            fail "macro_mw.$key in $path is not a power above zero"
        }
        dict set added $key $value
    }
}

set banks {}
set masters {}
set added_watts [dict create]
dict for {name inst} $instances {
    set master [[$inst getMaster] getName]
    lappend masters $master
    if {$master eq "oqm_bank"} {
        lappend banks $name
    } elseif {[dict exists $added $master]} {
        dict set added_watts $name [expr {[dict get $added $master] / 1e3}]
    }
}
if {[llength $banks] == 0} { fail "no oqm_bank instance in $::env(DATABASE)" }
set masters [lsort -unique $masters]
foreach master [dict keys $added] {
    if {$master ni $masters} { fail "macro_mw.$master names no macro of the top" }
}

# The top's run counted each bank at its macro_mw if one is given, else at the
# bank's own power_mw, so that figure is what comes off the total.
set counted_bank_mw [expr {[dict exists $added oqm_bank] ? [dict get $added oqm_bank] : $bank_mw}]
set own_mw [expr {[dict get $figures vireo_oqm] - [llength $banks] * $counted_bank_mw}]
if {$own_mw <= 0} { fail "the top's own power from $::env(FIGURES) is $own_mw mW" }

# -----------------------------------------------------------------------------
# Power of each instance
# -----------------------------------------------------------------------------

set source $::env(POWER)
if {$source eq "auto"} {
    set source [expr {[file exists $::env(INSTANCES)] ? "instances" : "scaled"}]
}
set watts [dict create]
if {$source eq "instances"} {
    set lines [split [string trimright [read_text $::env(INSTANCES) "per-instance power"] \n] \n]
    if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        fail "$::env(INSTANCES) does not begin with sign-off's header"
    }
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split $line \t]
        set name [lindex $fields 0]
        set total [lindex $fields 5]
        if {[llength $fields] != 6 || ![string is double -strict $total]} {
            fail "$::env(INSTANCES) line $number is not a row of six fields"
        }
        if {![dict exists $instances $name]} { fail "$::env(INSTANCES) line $number: no instance $name in the database" }
        if {[dict exists $watts $name]} { fail "$::env(INSTANCES) line $number: $name is listed twice" }
        dict set watts $name [expr {max(0.0, $total)}]
    }
    if {[dict size $watts] != [dict size $instances]} {
        fail "$::env(INSTANCES) lists [dict size $watts] of the database's [dict size $instances] instances"
    }
    puts "IR power from sign-off's per-instance power, $::env(INSTANCES)"
} elseif {$source eq "scaled"} {
    # The layout tool's own power at ACTIVITY gives each instance's share, and
    # is scaled so that the top's own cells and macros draw sign-off's total.
    set_power_activity -global -activity $::env(ACTIVITY)
    set_power_activity -input -activity $::env(ACTIVITY)
    foreach inst [sta::network_leaf_instances] {
        set name [string map {\\ {}} [get_full_name $inst]]
        dict set watts $name [expr {max(0.0, [lindex [sta::instance_power $inst [sta::cmd_scene]] 3])}]
    }
    if {[dict size $watts] != [dict size $instances]} {
        fail "the timer sees [dict size $watts] of the database's [dict size $instances] instances"
    }
    set computed 0.0
    foreach name [dict keys $watts] {
        if {$name ni $banks} { set computed [expr {$computed + [dict get $watts $name]}] }
    }
    set target [expr {$own_mw / 1e3 - [tcl::mathop::+ 0.0 {*}[dict values $added_watts]]}]
    if {$computed <= 0 || $target <= 0} {
        fail "no power to scale: $computed W computed against $target W"
    }
    set scale [expr {$target / $computed}]
    dict for {name value} $watts { dict set watts $name [expr {$value * $scale}] }
    puts [format "IR power from the layout tool at activity %s, scaled by %.3f to %s from %s" \
              $::env(ACTIVITY) $scale "the top's own power" $::env(FIGURES)]
} else {
    fail "POWER is $source, not auto, instances or scaled"
}

# Macro power and the banks' own runs
dict for {name value} $added_watts { dict set watts $name [expr {[dict get $watts $name] + $value}] }
set top_watts 0.0
dict for {name value} $watts {
    if {$name ni $banks} { set top_watts [expr {$top_watts + $value}] }
}
foreach name $banks { dict set watts $name [expr {$bank_mw / 1e3}] }
dict for {name value} $watts {
    set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $value
}
puts [format "IR power of the top's own cells and macros %.2f mW (sign-off's total less its banks: %.2f mW)" \
          [expr {$top_watts * 1e3}] $own_mw]
puts [format "IR power of each of %d banks %.2f mW, from %s" [llength $banks] $bank_mw $::env(FIGURES)]

# -----------------------------------------------------------------------------
# Bank's own drop
# -----------------------------------------------------------------------------

proc bank_drop {report net} {
    set code {
import json, re, sys
items = json.load(open(sys.argv[1]))["checks"]["ir"]["items"]
text = next(item["text"] for item in items if item["name"] == "drop/" + sys.argv[2])
print(re.match(r"\s*([0-9.]+) %", text)[1])
}
    if {[catch {exec python3 -c $code $report $net 2>@1} percent] || ![string is double -strict $percent]} {
        fail "no drop/$net of the ir check in $report"
    }
    return $percent
}

set report $::env(BANK_REPORT)
set bank [dict create]
if {[file exists $report]} {
    foreach net {VDD VSS} { dict set bank $net [bank_drop $report $net] }
}

# -----------------------------------------------------------------------------
# Drop by layer group
# -----------------------------------------------------------------------------

# Sheet resistance in ohms a square, and ohms a cut, as sign-off takes them
set ohms {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
          M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401}
set groups {
    "as built"  {}
    "M1 M2"     {M1 M2}
    "vias 1-4"  {V1 V2 V3 V4}
    "M5 V5"     {M5 V5}
    "M6 V6"     {M6 V6}
    "M7 V7"     {M7 V7}
    "M8 V8"     {M8 V8}
    "M9"        {M9}
}
set tech [ord::get_db_tech]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

proc solved {log} {
    set text [read_text $log "solver log"]
    if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $text -> percent]
        || ![regexp {Total power\s*:\s*([0-9.eE+-]+)} $text -> power]} {
        fail "no drop in $log"
    }
    return [list $percent $power]
}

set status 0
set top [dict create]
foreach net {VDD VSS} {
    foreach {name ideal} $groups {
        dict for {layer value} $ohms {
            if {$layer in $ideal} { set value 1e-4 }
            [$tech findLayer $layer] setResistance $value
        }
        set log $out/$net.[string map {" " _} $name].log
        tee -file $log -quiet [list analyze_power_grid -net $net -vsrc $out/$net.vsrc]
        lassign [solved $log] percent power
        if {$name eq "as built"} {
            dict set top $net $percent
            puts [format "IR %s drop %.2f%% at %.1f mW" $net $percent [expr {$power * 1e3}]]
        } else {
            puts [format "IR %s share of %-9s %.2f points" $net $name [expr {[dict get $top $net] - $percent}]]
        }
    }
}

# -----------------------------------------------------------------------------
# Both levels
# -----------------------------------------------------------------------------

puts [format "IR %-4s %-8s %-8s %-8s" rail top bank sum]
foreach net {VDD VSS} {
    set percent [dict get $top $net]
    if {![dict exists $bank $net]} {
        puts [format "IR %-4s %-8s %-8s %-8s" $net $percent% "not run" "not run"]
    } else {
        set own [dict get $bank $net]
        set sum [expr {$percent + $own}]
        puts [format "IR %-4s %-8s %-8s %-8s" $net $percent% $own% [format %.2f%% $sum]]
    }
    if {$percent > $::env(LIMIT)} {
        puts "FAIL: $net drop of the top $percent% is over its $::env(LIMIT)%"
        set status 1
    }
    if {![dict exists $bank $net]} continue
    if {$own > $::env(BANK_LIMIT)} {
        puts "FAIL: $net drop of the bank $own% is over its $::env(BANK_LIMIT)%"
        set status 1
    }
    if {$sum > $::env(TOTAL_LIMIT)} {
        puts [format "FAIL: %s drop of both levels %.2f%% is over %s%%" $net $sum $::env(TOTAL_LIMIT)]
        set status 1
    }
}
puts "IR limits: top $::env(LIMIT)%, bank $::env(BANK_LIMIT)%, sum $::env(TOTAL_LIMIT)%"
if {[dict size $bank]} {
    puts "IR bank's drop from $report"
} elseif {$::env(REQUIRE_BANK)} {
    puts "FAIL: no bank report at $report, so the bank's drop and the sum were not run"
    set status 1
} else {
    puts "IR bank's drop and the sum not run: no bank report at $report"
}
exit $status

# =============================================================================
# ir_layers.tcl  static drop of the top, and each layer's share
# =============================================================================
# Reads a level's database at the typical corner with a uniform activity,
# adds BANK_MW to each bank as leakage in a run-time copy of its view, and
# feeds each supply at its bump squares (scripts/bump_sources.py). The drop
# is solved once as built and once for each layer group made near ideal, so
# that the difference is that group's share. This is an estimate for
# choosing the grid; sign-off's ir check judges the design.

set out $::env(OUT)
set bank_lib $out/oqm_bank_typical_power.lib
set in  [open $::env(BANK_LIB)]
set text [read $in]
close $in
set milliwatts $::env(BANK_MW)
if {![regsub {(cell \("oqm_bank"\) \{\n)} $text "\\1    cell_leakage_power : [expr {$milliwatts * 1e9}];\n" text]} {
    puts "FAIL: no oqm_bank cell in $::env(BANK_LIB)"
    exit 1
}
set file [open $bank_lib w]
puts $file $text
close $file

foreach lib $::env(TYPICAL_LIB_FILES) {
    if {[string match *oqm_bank_typical.lib $lib]} { set lib $bank_lib }
    read_liberty $lib
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[file exists $::env(SPEF)]} { read_spef $::env(SPEF) }
set_power_activity -global -activity $::env(ACTIVITY)
set_power_activity -input -activity $::env(ACTIVITY)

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

proc worst_drop {log} {
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $text -> percent]} {
        puts "FAIL: no drop in $log"
        exit 1
    }
    return $percent
}

set status 0
foreach net {VDD VSS} {
    set base ""
    foreach {name ideal} $groups {
        dict for {layer value} $ohms {
            if {$layer in $ideal} { set value 1e-4 }
            [$tech findLayer $layer] setResistance $value
        }
        set log $out/$net.[string map {" " _} $name].log
        tee -file $log -quiet [list analyze_power_grid -net $net -vsrc $out/$net.vsrc]
        set percent [worst_drop $log]
        if {$base eq ""} {
            set base $percent
            puts [format "IR %s drop %.2f%%" $net $percent]
            if {$percent > $::env(LIMIT)} { set status 1 }
        } else {
            puts [format "IR %s share of %-9s %.2f points" $net $name [expr {$base - $percent}]]
        }
    }
}
exit $status

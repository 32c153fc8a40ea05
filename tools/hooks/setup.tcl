# =============================================================================
# setup.tcl  laypnr wire estimates from the kit's extraction rules
# =============================================================================

# laypnr prices estimated wires by set_wire_rc and set_layer_rc alone, and
# clock trunks by their routing layers. On those estimates the top's clock
# stage met its targets, but once extracted its registers came 25 ps early,
# its bank pins 12 to 29 ps early and its SRAM pins up to 145 ps early. With
# the extraction rules read, placement estimates of the same routed database
# came within 3 ps of extraction at every group.
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules

# The kit's technology LEF gives its cuts no resistance, so extraction priced
# every via at zero. Sign-off's extraction gives each cut the resistance of
# the platform's RC settings, and there the top's clock trunk, which climbs
# to M6 and M7, came 18 ps later at the fast corner than in this flow. The
# cut resistances are read from the platform's settings here, and nothing
# else of that file is taken. They are in the Liberty's unit, kilohms, for
# the estimates, and go into the technology in ohms for extraction.
proc apply_cut_resistances {file} {
    set found 0
    set tech [ord::get_db_tech]
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> via kilohms]} {
            set ohms [expr {$kilohms * 1000.0}]
            set layer [$tech findLayer $via]
            if {$layer eq "NULL" || $ohms < 1.0 || $ohms > 100.0} {
                error "cut $via: no such layer or $ohms ohms out of range"
            }
            set_layer_rc -via $via -resistance $kilohms
            $layer setResistance $ohms
            incr found
        }
    }
    close $handle
    if {$found == 0} {
        error "no cut resistance found in $file"
    }
    return $found
}
puts "cut resistances set: [apply_cut_resistances $::env(PLATFORM_DIR)/setRC.tcl]"

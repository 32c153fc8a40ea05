# =============================================================================
# scan_chains.tcl  scan chains of a gate netlist, traced from its ports
# =============================================================================

# Arguments: TOP OUT_DIR CLOCKS FILES.. (the netlists and every cell model)
lassign $argv top out_dir clocks
set files [lrange $argv 3 end]

set scan_in_port  scan_in
set scan_out_port scan_out
set scan_flop     {^SDF}
set buffer_cell   {^(BUF|HB|CKBUF)}
set inverter_cell {^(INV|CKINV)}

proc fail {message} {
    puts stderr "scan_chains: $message"
    exit 1
}

# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------
# Only structural Verilog is read: port declarations of every module, and the
# instances and assigns of modules that hold instances. A bus pin connected to
# a concatenation takes its bits from the highest down.

proc strip_name {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} {
        set name [string trimright $name]
    }
    return $name
}

proc split_bits {connection} {
    set connection [string trim $connection]
    if {[string index $connection 0] ne "\{"} {
        return [list [strip_name $connection]]
    }
    set bits {}
    foreach item [split [string range $connection 1 end-1] ,] {
        set item [strip_name $item]
        if {[regexp {^[A-Za-z_\\].*\[[0-9]+:[0-9]+\]$} $item]} {
            fail "part-select $item in a concatenation is not read"
        }
        lappend bits $item
    }
    return [lreverse $bits]
}

proc read_netlist {file} {
    global ports insts drivers assigns
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text

    set position 0
    while {[regexp -start $position -indices {\mmodule\s} $text found]} {
        set begin [lindex $found 0]
        set end [string first endmodule $text $begin]
        if {$end < 0} {
            fail "$file: module without endmodule"
        }
        set body [string range $text $begin [expr {$end - 1}]]
        set position [expr {$end + 9}]
        regexp {^module\s+(\S+?)\s*[(;]} $body -> module
        dict set ports $module {}

        # Ports declared in the header
        set header [string range $body 0 [string first ";" $body]]
        if {[regexp {\((.*)\)} $header -> list] && [regexp {\m(input|output|inout)\M} $list]} {
            set direction ""
            set width 1
            foreach item [split $list ,] {
                if {[regexp {^\s*(input|output|inout)\s+(?:(?:wire|reg|logic)\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$} $item -> direction high low name]} {
                    set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
                } else {
                    set name $item
                }
                dict set ports $module [strip_name $name] [list $direction $width]
            }
        }
        foreach statement [split $body ";"] {
            set statement [string trim $statement]
            if {[regexp {^(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> direction high low names]} {
                foreach name [split $names ,] {
                    set name [strip_name $name]
                    if {$high eq ""} {
                        dict set ports $module $name [list $direction 1]
                    } else {
                        dict set ports $module $name [list $direction [expr {abs($high - $low) + 1}]]
                    }
                }
            } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
                dict set assigns $module [strip_name $left] [strip_name $right]
            } elseif {[regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name connections]} {
                if {$cell in {module wire reg input output inout assign endmodule}} {
                    continue
                }
                set pins {}
                foreach {-> pin connection} [regexp -all -inline {\.(\w+)\s*\(((?:\\\S+\s|\{[^\}]*\}|[^()])*)\)} $connections] {
                    dict set pins $pin [split_bits $connection]
                }
                dict set insts $module [strip_name $name] [list $cell $pins]
            }
        }
    }
}

set ports {}
set insts {}
set drivers {}
set assigns {}
foreach file $files {
    read_netlist $file
}
if {![dict exists $insts $top]} {
    fail "no module $top with instances in $files"
}

# -----------------------------------------------------------------------------
# Drivers
# -----------------------------------------------------------------------------
# The driver of each net of a module: the instance and its output pin and bit.
# Pin directions come from the modules read, so the cell models are among the
# files.

proc index_drivers {module} {
    global ports insts drivers
    set table {}
    dict for {name inst} [dict get $insts $module] {
        lassign $inst cell pins
        if {![dict exists $ports $cell]} {
            fail "$module: no model of $cell ($name)"
        }
        dict for {pin bits} $pins {
            if {![dict exists $ports $cell $pin]} {
                fail "$module: $cell has no pin $pin ($name)"
            }
            if {[lindex [dict get $ports $cell $pin] 0] ne "output"} {
                continue
            }
            set bit 0
            foreach net $bits {
                if {$net ne ""} {
                    dict set table $net [list $name $pin $bit]
                }
                incr bit
            }
        }
    }
    dict set drivers $module $table
}

# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------
# Chain k is followed backwards from scan_out[k] through buffers, inverters,
# scan flops (SI to Q or QN) and the chains of hardened blocks, and must end
# at scan_in[k]; any other cell on the way is an error. Returns {flops
# inverted flop_names}. Chains of blocks are traced once and kept.

proc pin_net {module inst pin {bit 0}} {
    global insts
    set bits [dict get [lindex [dict get $insts $module $inst] 1] $pin]
    return [lindex $bits $bit]
}

proc trace_chain {module k} {
    global chains drivers insts assigns ports scan_in_port scan_out_port scan_flop buffer_cell inverter_cell
    if {[dict exists $chains $module $k]} {
        return [dict get $chains $module $k]
    }
    if {![dict exists $drivers $module]} {
        index_drivers $module
    }
    set aliases [expr {[dict exists $assigns $module] ? [dict get $assigns $module] : {}}]
    set driver_table [dict get $drivers $module]

    set net "$scan_out_port\[$k\]"
    set start "$scan_in_port\[$k\]"
    set flops 0
    set inverted 0
    set names {}
    set seen {}
    while {$net ne $start} {
        if {[dict exists $seen $net]} {
            fail "$module chain $k: loop at net $net"
        }
        dict set seen $net 1
        if {[dict exists $aliases $net]} {
            set net [dict get $aliases $net]
            continue
        }
        if {![dict exists $driver_table $net]} {
            fail "$module chain $k: net $net has no driver on the way to $start"
        }
        lassign [dict get $driver_table $net] inst pin bit
        set cell [lindex [dict get $insts $module $inst] 0]
        if {[regexp $scan_flop $cell]} {
            if {$pin ni {Q QN}} {
                fail "$module chain $k: passes $inst/$pin"
            }
            incr flops
            set inverted [expr {$inverted ^ ($pin eq "QN")}]
            lappend names $inst
            set net [pin_net $module $inst SI]
        } elseif {[regexp $buffer_cell $cell]} {
            set net [pin_net $module $inst A]
        } elseif {[regexp $inverter_cell $cell]} {
            set inverted [expr {!$inverted}]
            set net [pin_net $module $inst A]
        } elseif {[dict exists $insts $cell] && [dict exists $ports $cell $scan_out_port] && $pin eq $scan_out_port} {
            lassign [trace_chain $cell $bit] block_flops block_inverted
            incr flops $block_flops
            set inverted [expr {$inverted ^ $block_inverted}]
            lappend names "$inst:$bit"
            set net [pin_net $module $inst $scan_in_port $bit]
        } else {
            fail "$module chain $k: passes $cell $inst/$pin, which is no buffer, inverter or scan flop"
        }
        if {$net eq ""} {
            fail "$module chain $k: an open scan input on the way to $start"
        }
    }
    set result [list $flops $inverted [lreverse $names]]
    dict set chains $module $k $result
    return $result
}

set chains {}
if {![dict exists $ports $top $scan_out_port]} {
    fail "$top has no port $scan_out_port"
}
set count [lindex [dict get $ports $top $scan_out_port] 1]
for {set k 0} {$k < $count} {incr k} {
    trace_chain $top $k
}

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
# Every scan flop of every module traced lies on one chain, once.

dict for {module module_chains} $chains {
    set on_chain {}
    dict for {k chain} $module_chains {
        foreach name [lindex $chain 2] {
            if {[string match *:* $name]} {
                continue
            }
            if {[dict exists $on_chain $name]} {
                fail "$module: $name lies on chains [dict get $on_chain $name] and $k"
            }
            dict set on_chain $name $k
        }
    }
    dict for {name inst} [dict get $insts $module] {
        if {[regexp $scan_flop [lindex $inst 0]] && ![dict exists $on_chain $name]} {
            fail "$module: scan flop $name lies on no chain"
        }
    }
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

file mkdir $out_dir
set table [open $out_dir/chains.tsv w]
puts $table "chain\tflops\tinverted\tfirst\tlast"
set lengths {}
set inversions {}
for {set k 0} {$k < $count} {incr k} {
    lassign [dict get $chains $top $k] flops inverted names
    puts $table "$k\t$flops\t$inverted\t[lindex $names 0]\t[lindex $names end]"
    lappend lengths $flops
    lappend inversions $inverted
}
close $table

set include [open $out_dir/chains.vh w]
puts $include "localparam integer CHAINS = $count;"
puts $include "localparam integer LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $include "localparam bit INVERTED \[CHAINS\] = '{[join $inversions {, }]};"
close $include

set connections [list ".scan_en(scan_en)" ".scan_in(scan_in)" ".scan_out(scan_out)"]
foreach clock $clocks {
    lappend connections ".$clock\(clock)"
}
set instance [open $out_dir/dut.vh w]
puts $instance "$top dut ([join $connections {, }]);"
close $instance

puts "scan_chains: $top, $count chains, [tcl::mathop::+ {*}$lengths] flops, lengths $lengths"

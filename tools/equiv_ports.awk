# =============================================================================
# equiv_ports.awk  netlist copy with named output ports made wires
# =============================================================================

# The ports in $ports leave the module's port list, and their output
# declarations become wires, so every cell that drives them stays in place.

BEGIN {
    count = split(ports, names, " ")
    for (i = 1; i <= count; i++) {
        dropped[names[i]] = 1
    }
}

# Port list of the first module
state == 0 && /^[ \t]*module[ \t]/ {
    state = 1
    header = ""
}
state == 1 {
    header = header $0 "\n"
    if (index($0, ");") == 0) {
        next
    }
    state = 2
    open = index(header, "(")
    list = substr(header, open + 1)
    sub(/\);[ \t\n]*$/, "", list)
    kept = ""
    total = split(list, items, ",")
    for (i = 1; i <= total; i++) {
        item = items[i]
        gsub(/[ \t\n]/, "", item)
        if (item == "" || item in dropped) {
            continue
        }
        kept = kept (kept == "" ? "" : ",\n    ") item
    }
    printf "%s%s);\n", substr(header, 1, open), kept
    next
}

# Declarations
state == 2 && /^[ \t]*output[ \t]/ {
    name = $NF
    sub(/;$/, "", name)
    if (name in dropped) {
        sub(/output/, "wire")
        found[name] = 1
    }
}

{ print }

END {
    for (name in dropped) {
        if (!(name in found)) {
            print "equiv_ports.awk: no output " name " in the netlist" > "/dev/stderr"
            exit 1
        }
    }
}

# =============================================================================
# write_netlist.tcl  gate netlist of a saved layout database
# =============================================================================

read_db $::env(DATABASE)
write_verilog $::env(NETLIST)

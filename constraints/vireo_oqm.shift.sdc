# =============================================================================
# vireo_oqm.shift.sdc  top constraints in scan shift mode
# =============================================================================
# Units are those of the kit's Liberty: ps and fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clk_period 10000
set ctl_period 10000

create_clock -name clk     -period $clk_period [get_ports clk]
create_clock -name ctl_clk -period $ctl_period [get_ports ctl_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk ctl_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk ctl_clk}]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views exist at the typical corner alone, so their delays take a 10%
# derate in place of the 5% of characterized cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Test
# -----------------------------------------------------------------------------

# Shifting: scan_en high selects every flop's scan input and opens every clock
# gate, so the chains are timed from scan_in to scan_out.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ctl_reference [at_mean_arrival ctl_clk]

# -----------------------------------------------------------------------------
# Functional ports
# -----------------------------------------------------------------------------
# In shift every port takes 40% of its clock's period outside the block.

set clk_budget [expr {0.4 * $clk_period}]
set ctl_budget [expr {0.4 * $ctl_period}]

set clk_inputs  [get_ports {cc?_valid cc?_data[*] wa_valid wa_data[*] eg_ready}]
set clk_outputs [get_ports {cc?_ready cc?_rsp_valid cc?_rsp_core[*] wa_ready eg_valid eg_data[*]}]
set ctl_inputs  [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set ctl_outputs [get_ports {ctl_ack ctl_rdata[*]}]

set_input_delay  {*}$clk_reference -max $clk_budget $clk_inputs
set_input_delay  {*}$clk_reference -min 0           $clk_inputs
set_output_delay {*}$clk_reference -max $clk_budget $clk_outputs
set_output_delay {*}$clk_reference -min 0           $clk_outputs
set_input_delay  {*}$ctl_reference -max $ctl_budget $ctl_inputs
set_input_delay  {*}$ctl_reference -min 0           $ctl_inputs
set_output_delay {*}$ctl_reference -max $ctl_budget $ctl_outputs
set_output_delay {*}$ctl_reference -min 0           $ctl_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# Chains 0 to 30 shift on clk and chain 31 on ctl_clk.

set scan_clk_inputs  [list scan_en]
set scan_clk_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend scan_clk_inputs  "scan_in\[$chain\]"
    lappend scan_clk_outputs "scan_out\[$chain\]"
}
set scan_clk_inputs  [get_ports $scan_clk_inputs]
set scan_clk_outputs [get_ports $scan_clk_outputs]
set scan_ctl_input   [get_ports {scan_in[31]}]
set scan_ctl_output  [get_ports {scan_out[31]}]

set_input_delay  {*}$clk_reference -max $clk_budget $scan_clk_inputs
set_input_delay  {*}$clk_reference -min 0           $scan_clk_inputs
set_output_delay {*}$clk_reference -max $clk_budget $scan_clk_outputs
set_output_delay {*}$clk_reference -min 0           $scan_clk_outputs
set_input_delay  {*}$ctl_reference -max $ctl_budget $scan_ctl_input
set_input_delay  {*}$ctl_reference -min 0           $scan_ctl_input
set_output_delay {*}$ctl_reference -max $ctl_budget $scan_ctl_output
set_output_delay {*}$ctl_reference -min 0           $scan_ctl_output

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and ctl_rst_n are asynchronous at the pins and enter only their own
# domain's reset synchronizer. The path to its first stage is bounded by one
# period of that domain and takes no hold check, since the synchronizer
# resolves an edge at any time.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $ctl_period -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]

# -----------------------------------------------------------------------------
# Control crossing
# -----------------------------------------------------------------------------

# ctl_clk and clk are asynchronous. The request and acknowledge pass two-flop
# synchronizers, and the address, write data and read data are held stable
# while the request is up. The clocks stay unrelated in shift, and these
# paths are bounded by one period as in functional mode. Hold does not apply
# between unrelated edges.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]

# =============================================================================
# vireo_oqm.func.sdc  top constraints in functional mode
# =============================================================================
# Units are those of the kit's Liberty: ps and fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clk_period 892.8
set ctl_period 4000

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

# scan_en is held low in functional operation, so the flops' scan enables and
# the clock gates' test enables are timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ctl_reference [at_mean_arrival ctl_clk]

# -----------------------------------------------------------------------------
# Core-cluster ports, clk
# -----------------------------------------------------------------------------

set cc_inputs  [get_ports {cc?_valid cc?_data[*]}]
set cc_outputs [get_ports {cc?_ready cc?_rsp_valid cc?_rsp_core[*]}]

set_input_delay  {*}$clk_reference -max 490 $cc_inputs
set_input_delay  {*}$clk_reference -min 0   $cc_inputs
set_output_delay {*}$clk_reference -max 490 $cc_outputs
set_output_delay {*}$clk_reference -min 0   $cc_outputs

# -----------------------------------------------------------------------------
# Work-add port, clk
# -----------------------------------------------------------------------------

set wa_inputs  [get_ports {wa_valid wa_data[*]}]
set wa_outputs [get_ports wa_ready]

set_input_delay  {*}$clk_reference -max 400 $wa_inputs
set_input_delay  {*}$clk_reference -min 0   $wa_inputs
set_output_delay {*}$clk_reference -max 400 $wa_outputs
set_output_delay {*}$clk_reference -min 0   $wa_outputs

# -----------------------------------------------------------------------------
# Egress port, clk
# -----------------------------------------------------------------------------

set eg_inputs  [get_ports eg_ready]
set eg_outputs [get_ports {eg_valid eg_data[*]}]

set_input_delay  {*}$clk_reference -max 360 $eg_inputs
set_input_delay  {*}$clk_reference -min 0   $eg_inputs
set_output_delay {*}$clk_reference -max 360 $eg_outputs
set_output_delay {*}$clk_reference -min 0   $eg_outputs

# -----------------------------------------------------------------------------
# Control port, ctl_clk
# -----------------------------------------------------------------------------

set ctl_inputs  [get_ports {ctl_req ctl_we ctl_addr[*] ctl_wdata[*]}]
set ctl_outputs [get_ports {ctl_ack ctl_rdata[*]}]

set_input_delay  {*}$ctl_reference -max 1600 $ctl_inputs
set_input_delay  {*}$ctl_reference -min 0    $ctl_inputs
set_output_delay {*}$ctl_reference -max 1600 $ctl_outputs
set_output_delay {*}$ctl_reference -min 0    $ctl_outputs

# -----------------------------------------------------------------------------
# Scan ports
# -----------------------------------------------------------------------------
# Chains 0 to 30 shift on clk and chain 31 on ctl_clk. Each port takes 40% of
# its clock's period outside the block.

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

set_input_delay  {*}$clk_reference -max [expr {0.4 * $clk_period}] $scan_clk_inputs
set_input_delay  {*}$clk_reference -min 0                          $scan_clk_inputs
set_output_delay {*}$clk_reference -max [expr {0.4 * $clk_period}] $scan_clk_outputs
set_output_delay {*}$clk_reference -min 0                          $scan_clk_outputs
set_input_delay  {*}$ctl_reference -max [expr {0.4 * $ctl_period}] $scan_ctl_input
set_input_delay  {*}$ctl_reference -min 0                          $scan_ctl_input
set_output_delay {*}$ctl_reference -max [expr {0.4 * $ctl_period}] $scan_ctl_output
set_output_delay {*}$ctl_reference -min 0                          $scan_ctl_output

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
# while the request is up, so these paths need only a bound of one clk period,
# which keeps them short of the two cycles that the synchronizer takes. Hold
# does not apply between unrelated edges.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ctl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ctl_clk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctl_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctl_clk]

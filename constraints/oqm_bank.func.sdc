# =============================================================================
# oqm_bank.func.sdc  bank constraints in functional mode
# =============================================================================
# Units are those of the kit's Liberty: ps and fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

set period 892.8

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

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

# scan_en is held low in functional operation, so the scan inputs of the flops
# and the test enables of the clock gates are timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# The bank's ports are registered inside and at the top. Of each period, 60%
# lies outside the bank and 40% inside, counted from the mean clock arrival at
# the bank's registers.

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set outside_share [expr {0.6 * $period}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $outputs

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

set_input_delay  {*}$reference -max $outside_share $inputs
set_input_delay  {*}$reference -min 0              $inputs
set_output_delay {*}$reference -max $outside_share $outputs
set_output_delay {*}$reference -min 0              $outputs

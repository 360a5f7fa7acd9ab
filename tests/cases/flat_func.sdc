# ============================================================================
# flat_func.sdc : constraints for the flat timing cases
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 400 [get_ports data_in]
set_input_delay  {*}$outside -min   0 [get_ports data_in]
set_output_delay {*}$outside -max 400 [get_ports data_out]
set_output_delay {*}$outside -min   0 [get_ports data_out]

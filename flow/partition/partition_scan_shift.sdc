# ============================================================================
# partition_scan_shift.sdc : partition constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tester clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Setup and hold checks grow by 10%, hold through the early derate.
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# Every register shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Tester ports, 3.0 ns outside on both sides
# ----------------------------------------------------------------------------
set tester_inputs [all_inputs -no_clocks]
set outside       [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 3000 $tester_inputs
set_input_delay  {*}$outside -min    0 $tester_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min    0 [all_outputs]

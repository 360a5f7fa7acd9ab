# ============================================================================
# partition_func.sdc : partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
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

# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Setup and hold checks grow by 10%, hold through the early derate.
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is low in functional mode. The flow sets scan_en_free before reading
# this file so that placement and repair also see the shift paths.
if {![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# In the flow scan_en is timed as in shift, where the tester allows a 10 ns
# cycle, so that its tree is not built for 1 GHz.
if {[info exists ::scan_en_free]} {
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold   9 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
# The partition's timing views are written without drivers, because
# write_timing_model would count the driver into every arc.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Partition ports, 400 ps outside on both sides
# ----------------------------------------------------------------------------
set core_inputs [all_inputs -no_clocks]
set outside     [at_mean_arrival core_clk]

set_input_delay  {*}$outside -max 400 $core_inputs
set_input_delay  {*}$outside -min   0 $core_inputs
set_output_delay {*}$outside -max 400 [all_outputs]
set_output_delay {*}$outside -min   0 [all_outputs]

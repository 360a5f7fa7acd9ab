# ============================================================================
# engine_func.sdc : engine constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# axi_clk is core_clk divided by two in the chip's clock controller, with
# rising edges on every other core_clk rising edge. It is declared on its own
# port with that phase, and the two are timed together.
create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name axi_clk  -period 2000 -waveform {0 1000} [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold   8 [get_clocks {core_clk axi_clk}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The insert queue regfiles have a typical view only, so they carry twice
# the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Setup and hold checks grow by 10%, hold through the early derate.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# scan_en is low in functional mode. The flow sets scan_en_free before reading
# this file so that placement and repair also see the shift paths.
if {![info exists ::scan_en_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------
set outside [at_mean_arrival core_clk]

# descriptor lanes, north
set_input_delay  {*}$outside -max 400 [get_ports {desc*_valid desc*_data*}]
set_input_delay  {*}$outside -min   0 [get_ports {desc*_valid desc*_data*}]
set_output_delay {*}$outside -max 400 [get_ports desc*_ready]
set_output_delay {*}$outside -min   0 [get_ports desc*_ready]

# results, south
set_output_delay {*}$outside -max 550 [get_ports {res*_valid res*_data*}]
set_output_delay {*}$outside -min   0 [get_ports {res*_valid res*_data*}]
set_input_delay  {*}$outside -max 550 [get_ports res*_ready]
set_input_delay  {*}$outside -min   0 [get_ports res*_ready]

# events, east
set_input_delay  {*}$outside -max 550 [get_ports {evt_valid evt_data*}]
set_input_delay  {*}$outside -min   0 [get_ports {evt_valid evt_data*}]
set_output_delay {*}$outside -max 550 [get_ports evt_ready]
set_output_delay {*}$outside -min   0 [get_ports evt_ready]

# chip tick
set_input_delay  {*}$outside -max 500 [get_ports tick_count*]
set_input_delay  {*}$outside -min   0 [get_ports tick_count*]

# The chain ends still carry register data with scan_en low, so they keep the
# tick's budget to stay constrained in this mode.
set_input_delay  {*}$outside -max 500 [get_ports scan_in*]
set_input_delay  {*}$outside -min   0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# axi_clk ports
# ----------------------------------------------------------------------------
set outside [at_mean_arrival axi_clk]

# AXI4-Lite slave, west
set_input_delay  {*}$outside -max 1000 [get_ports -filter "direction == input" s_axi_*]
set_input_delay  {*}$outside -min    0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$outside -max 1000 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$outside -min    0 [get_ports -filter "direction == output" s_axi_*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and axi_rst_n change at any time and are sampled only by the first
# stage of their two-flop synchronisers. The wire to that stage is bounded to
# half a core period so the pin never lands late in the sampling cycle, and
# hold is not checked because the second stage absorbs an early change.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

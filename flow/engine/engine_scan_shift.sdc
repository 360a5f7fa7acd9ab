# ============================================================================
# engine_scan_shift.sdc : engine constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tester clocks
# ----------------------------------------------------------------------------
# The tester drives both clock ports at 100 MHz with rising edges together.
create_clock -name core_clk -period 10000 [get_ports clk]
create_clock -name axi_clk  -period 10000 -waveform {0 5000} [get_ports axi_clk]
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
# Every register shifts in this mode.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Tester ports
# ----------------------------------------------------------------------------
# Every port is 3.0 ns outside, on the clock of its own domain.
set core_inputs  [get_ports -filter "direction == input" {desc* res* evt* tick_count* scan_in*}]
set core_outputs [get_ports -filter "direction == output" {desc* res* evt* scan_out*}]
set axi_inputs   [get_ports -filter "direction == input" s_axi_*]
set axi_outputs  [get_ports -filter "direction == output" s_axi_*]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 3000 $core_inputs
set_input_delay  {*}$outside -min    0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min    0 $core_outputs

set outside [at_mean_arrival axi_clk]
set_input_delay  {*}$outside -max 3000 $axi_inputs
set_input_delay  {*}$outside -min    0 $axi_inputs
set_output_delay {*}$outside -max 3000 $axi_outputs
set_output_delay {*}$outside -min    0 $axi_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and axi_rst_n change at any time and are sampled only by the first
# stage of their two-flop synchronisers. The wire to that stage is bounded to
# half a functional core period, as in functional mode, and hold is not
# checked because the second stage absorbs an early change.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# ============================================================================
# ir_clock_tree.sdc : clocks of the clock cell test netlist
# ============================================================================

create_clock -name core_clk -period 1000 [get_ports clk]
create_clock -name axi_clk  -period 2000 -waveform {0 1000} [get_ports axi_clk]

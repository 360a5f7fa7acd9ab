# ============================================================================
# route.tcl : partition global route and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

set macros {fakeram_256x128 fakeram7_128x64}
set ::clock_tree_built 1
open_stage cts $macros $project_root/flow/partition/partition_func.sdc
file mkdir $build_dir/reports

proc report_stage {title} {
  puts "route: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# The partition's own layers end at M6, because the engine runs its M7 over
# it. M1 carries only the cell pins.
set_routing_layers -signal M2-M6 -clock M2-M6

# The SRAM columns block M1 to M4, so west-east nets cross them on M6 or run
# under them. With the platform's 25% reserve on M5 and M6 the router took
# long detours round the columns (557 mm of wire, -524 ps), so M5 and M6
# keep no reserve. With 15% on M2 to M4 the detailed router was left with
# 10,333 violations after three passes, nearly all on M2 to M4 beside the
# M2-to-M5 via stacks of the 2.7 um straps: M2 and M3 keep 30% and M4 20%.
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M6 0.0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
pin_access
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $build_dir/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage "global route"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_timing.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF has no antenna rules, so this is normally a
# no-op. It stays in the flow so that a rule deck with them is honoured.
if {[check_antennas] > 0} {
  repair_antennas -iterations 5
  check_placement -verbose
  check_antennas -report_file $build_dir/reports/antennas.log
}

estimate_parasitics -global_routing
report_stage "global route, repaired"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_guides $build_dir/route.guide
save_stage global_route


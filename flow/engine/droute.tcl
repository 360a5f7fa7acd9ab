# ============================================================================
# droute.tcl : engine detailed route and extracted reports
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]
source $project_root/flow/engine/clocks.tcl

set macros {fakeregfile_128x64}
set ::clock_tree_built 1

source $platform_dir/liberty_suppressions.tcl
read_kit_libraries $macros
read_liberty -corner slow $::env(PARTITION_LIB_SLOW)
read_liberty -corner fast $::env(PARTITION_LIB_FAST)
read_db $build_dir/global_route.odb
source $platform_dir/setRC.tcl
read_flow_sdc $project_root/flow/engine/engine_func.sdc
file mkdir $build_dir/reports
set_routing_layers -signal M2-M7 -clock M4-M7
read_guides $build_dir/route.guide

proc report_stage {title} {
  puts "route: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Two passes only (iterations 0 and 1), because the global route leaves
# overflow in the channels and the router cannot clear the shorts there. Its
# first pass takes about 110 minutes on 8 threads. The database is then dirty
# but complete, so the later stages and sign-off can run on it.
detailed_route \
  -output_drc $build_dir/reports/route_drc.rpt \
  -droute_end_iter 1 \
  -verbose 1
check_antennas -report_file $build_dir/reports/route_antennas.log
save_stage routed

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
# The database is saved first, because extraction drops the router's patches.
# The SPEF is read for each corner on its own, so that the fast corner's hold
# is not timed with the slow corner's wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_spef -corner slow $build_dir/routed.spef
read_spef -corner fast $build_dir/routed.spef
report_stage "detailed route, extracted"
report_clock_balance "detailed route, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $build_dir/reports/routed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $build_dir/reports/routed_hold.rpt

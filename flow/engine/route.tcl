# ============================================================================
# route.tcl : engine global route and repair on its parasitics
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]
source $project_root/flow/engine/clocks.tcl

set macros {fakeregfile_128x64}
set ::clock_tree_built 1

source $platform_dir/liberty_suppressions.tcl
read_kit_libraries $macros
read_liberty -corner slow $::env(PARTITION_LIB_SLOW)
read_liberty -corner fast $::env(PARTITION_LIB_FAST)
read_db $build_dir/cts.odb
source $platform_dir/setRC.tcl
read_flow_sdc $project_root/flow/engine/engine_func.sdc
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
# Engine signals stop at M7, because M8 and M9 carry power only. M1 carries
# only the cell pins. Over the partitions, which block M1 to M6, M7 is the
# one layer left, so M5 to M7 keep no reserve. M2 to M4 keep the partition's
# reserve beside the M2-to-M5 via stacks of the 2.7 um straps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The channels do not hold the engine's wiring without overflow (the first
# trial still overflowed after 30 extra iterations). The overflow is
# reported and the stage goes on, so that detailed routing shows where the
# shorts fall.
set congestion $build_dir/reports/congestion.rpt
file delete -force $congestion
pin_access
global_route -congestion_iterations 10 -verbose -allow_congestion \
  -congestion_report_file $congestion
estimate_parasitics -global_routing
report_stage "global route"
report_clock_balance "global route"
set overflow 0
if {[file exists $congestion]} {
  set stream [open $congestion]
  set overflow [llength [regexp -all -inline -line {^violation} [read $stream]]]
  close $stream
}
puts "route: $overflow congested gcells in $congestion"

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Slew and capacitance only. Timing is left to the clock-tree stage's
# repair. Over an overflowing route the repair is skipped, because its
# parasitics mislead it and it ran single-threaded for over an hour there.
if {$overflow == 0} {
  set reach {90 90}
  repair_design
  global_route -start_incremental
  detailed_placement -max_displacement $reach
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build_dir/reports/congestion_design.rpt
} else {
  puts "route: repair skipped over $overflow congested gcells"
}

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
report_clock_balance "global route, repaired"
puts "route: [llength [[ord::get_db_block] getInsts]] instances"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $build_dir/reports/groute_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $build_dir/reports/groute_hold.rpt
write_guides $build_dir/route.guide

# The repair buffers are tied to the supplies here, since the grid check
# may also be run on the routed database, before the finish stage
global_connect
save_stage global_route

# ============================================================================
# eco.tcl : partition timing repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

set macros {fakeram_256x128 fakeram7_128x64}
set ::clock_tree_built 1
open_stage routed $macros $project_root/flow/partition/partition_func.sdc
file mkdir $build_dir/reports
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M6 0.0

proc report_stage {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Parasitics of the routed database
# ----------------------------------------------------------------------------
# The SPEF written at detailed route is read rather than extracted here,
# because extraction drops the router's patches from the database in memory.
read_spef -corner slow $build_dir/routed.spef
read_spef -corner fast $build_dir/routed.spef
report_stage "routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell is recorded first, so that only new or moved cells and cells
# resized to other pin shapes are legalised. The others are held in place.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# A violation that the detailed route left is moved away from: the cells
# beside it are padded and left free for legalisation.
source [file join [file dirname [info script]] eco_route.tcl]
lassign [pad_violation_cells $build_dir/reports/route_drc.rpt] padded violation_nets
set padded_names [lmap inst $padded {$inst getName}]

repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[cell_rewired $before $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM" && $name ni $padded_names} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && ![cell_rewired $before $inst]
      && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
puts "eco: [llength $changed] new or resized cells, $swapped threshold-voltage swaps"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The whole partition is routed again (see route_in_full in eco_route.tcl).
# Routing only the nets of this round's changed cells again leaves the
# router with violations it does not clear.
route_in_full eco
check_antennas -report_file $build_dir/reports/eco_antennas.log
save_stage eco

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
read_spef -corner slow $build_dir/eco.spef
read_spef -corner fast $build_dir/eco.spef
report_stage "after repair, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $build_dir/reports/eco_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $build_dir/reports/eco_hold.rpt

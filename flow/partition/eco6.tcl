# ============================================================================
# eco6.tcl : port hold repair at FF, routed
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

# The port budgets take their reference register from the clock arrivals at
# the moment the SDC is read. Earlier rounds read it before the parasitics,
# which picked a register 11 ps late and left input hold paths that much
# optimistic. This round loads the fast corner alone, reads the extracted
# parasitics first and the SDC after them, so that the reference is the one
# that sign-off picks.
proc read_kit_libraries {macros} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  foreach vt $::env(ASAP7_USE_VT) {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  }
  foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
  }
}

set macros {fakeram_256x128 fakeram7_128x64}
set ::clock_tree_built 1
source $platform_dir/liberty_suppressions.tcl
read_kit_libraries $macros
read_db $build_dir/eco5.odb
source $platform_dir/setRC.tcl
read_spef $build_dir/eco5.spef
read_flow_sdc $project_root/flow/partition/partition_func.sdc
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "eco6: port reference [get_full_name $pin]"
}
file mkdir $build_dir/reports
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M6 0.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc report_stage {title} {
  puts "eco6: $title"
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 10 -format end
}

report_stage "eco5, FF"

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The margin stays below the internal score-bank paths (2.9 ps at FF), whose
# setup at SS is the partition's worst, so only the port paths move. The
# setup margin is only checked at FF in this session.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental
repair_timing -hold -hold_margin 2 -setup_margin 10
report_stage "hold repair, new nets without wires"
global_connect

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco6: [llength $added] new cells"

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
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

# The new buffers' nets lose their wires, and so do the nets of the cells
# beside them, whose pin access is worked out again (DRT-1231)
set nets [dict create]
foreach inst $added {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $dbu / 2}]
  set x2 [expr {[$box xMax] + $dbu / 2}]
  set y1 [expr {[$box yMin] - $dbu / 10}]
  set y2 [expr {[$box yMax] + $dbu / 10}]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x1 || [$obox xMin] > $x2 || [$obox yMax] < $y1 || [$obox yMin] > $y2} {
      continue
    }
    if {[[$other getMaster] isBlock] && $other ne $inst} {
      continue
    }
    foreach other_iterm [$other getITerms] {
      set net [$other_iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
}
foreach {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco6: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco6.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# See eco_restart.tcl.
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_restart.tcl]
eco_detailed_route_restarting eco6
check_antennas -report_file $build_dir/reports/eco6_antennas.log
save_stage eco6

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco6.spef
read_spef $build_dir/eco6.spef
report_stage "after the repair, extracted, FF"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $build_dir/reports/eco6_hold.rpt

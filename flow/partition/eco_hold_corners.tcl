# ============================================================================
# eco_hold_corners.tcl : hold repair at every corner, routed
# ============================================================================
# Reads the routed database ECO_FROM with its parasitics and writes ECO_TO.
#
# The tenth round's slew buffers sped up a scan path into a register of a
# gated branch that the slow corner clocks 107 ps later than its launching
# register, and left hold at -21.0 ps at SS (run 82), which the FF-only
# hold rounds do not see. This round loads all three corners, with the
# parasitics read ahead of the SDC (the port reference that the SDC then
# picks lay 0.2 ps from sign-off's at FF in run 82), and repairs hold at
# each of them with setup held.

source [file join [file dirname [info script]] .. common kit.tcl]

proc read_kit_libraries {macros} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  define_corners slow fast typical
  foreach {corner process} {slow SS fast FF typical TT} {
    foreach vt $::env(ASAP7_USE_VT) {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

set from $::env(ECO_FROM)
set to   $::env(ECO_TO)
set macros {fakeram_256x128 fakeram7_128x64}
set ::clock_tree_built 1
source $platform_dir/liberty_suppressions.tcl
read_kit_libraries $macros
read_db $build_dir/$from.odb
source $platform_dir/setRC.tcl
foreach corner {slow fast typical} {
  read_spef -corner $corner $build_dir/$from.spef
}
read_flow_sdc $project_root/flow/partition/partition_func.sdc
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "$to: port reference [get_full_name $pin]"
}
file mkdir $build_dir/reports
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M6 0.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc report_stage {title} {
  global to
  puts "$to: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 10 -format end
}

report_stage $from

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# Every cell is recorded first, so that only new cells and cells resized to
# other pin shapes are legalised and rerouted (cell_rewired, eco_route.tcl).
source [file join [file dirname [info script]] eco_route.tcl]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_timing -hold -hold_margin 2 -setup_margin 5
report_stage "hold repair, new nets without wires"
global_connect

set added {}
foreach inst [$block getInsts] {
  if {[cell_rewired $before $inst]} {
    lappend added $inst
  }
}
puts "$to: [llength $added] new or resized cells"

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The new and resized cells' nets lose their wires, and so do the nets of the cells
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
puts "$to: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_$to.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# See eco_restart.tcl.
source [file join [file dirname [info script]] eco_restart.tcl]
eco_detailed_route_restarting $to
check_antennas -report_file $build_dir/reports/${to}_antennas.log
save_stage $to

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$to.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $build_dir/$to.spef
}
report_stage "after the repair, extracted"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $build_dir/reports/${to}_hold.rpt

# ============================================================================
# eco5.tcl : last clock-pin slew and hold repairs, routed
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

# The clock-pin slew limit applies at TT, so the typical libraries are read
# into a third corner beside the kit's two.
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

set macros {fakeram_256x128 fakeram7_128x64}
set ::clock_tree_built 1
open_stage eco4 $macros $project_root/flow/partition/partition_func.sdc
foreach corner {slow fast typical} {
  read_spef -corner $corner $build_dir/eco4.spef
}
file mkdir $build_dir/reports
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M6 0.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc report_stage {title} {
  puts "eco5: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc typical_slew {pin} {
  set scenes [list [sta::find_scene typical]]
  set vertex [lindex [$pin vertices] 0]
  expr {1e-12 * max([$vertex slew_scenes_string rise $scenes max 0 4],
                    [$vertex slew_scenes_string fall $scenes max 0 4])}
}

report_stage "eco4"

# ----------------------------------------------------------------------------
# Clock nets to split
# ----------------------------------------------------------------------------
# Each net with a clock pin over 60 ps at TT gets a second driver of the
# same cell, as in the fourth round: its loads are split across the axis
# along which they spread most, at the driver or else at their median, and
# the half with the slowest pin moves to the new driver at its centre.
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set slew [typical_slew $pin]
  if {$slew <= 60e-12} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {![dict exists $slow_nets [$net getName]] || [lindex [dict get $slow_nets [$net getName]] 1] < $slew} {
    dict set slow_nets [$net getName] [list [sta::sta_to_db_pin $pin] $slew [get_full_name $pin]]
  }
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

set rewired [dict create]
foreach {name entry} $slow_nets {
  lassign $entry slowest_iterm worst slowest_name
  set net [$block findNet $name]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set source [[$driver findITerm A] getNet]
  set box [$driver getBBox]
  set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found ix iy
      lappend loads [list $iterm $ix $iy]
    }
  }
  set axis 1
  foreach index {1 2} {
    set values [lmap load $loads {lindex $load $index}]
    set spread([expr {$index - 1}]) [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  if {$spread(0) >= $spread(1)} {
    set axis 0
  }
  set split [lindex $driver_xy $axis]
  set values [lsort -integer [lmap load $loads {lindex $load [expr {$axis + 1}]}]]
  if {[lindex $values 0] >= $split || [lindex $values end] < $split} {
    set split [lindex $values [expr {[llength $values] / 2}]]
  }
  lassign [$slowest_iterm getAvgXY] found sx sy
  set slow_side [expr {[lindex [list $sx $sy] $axis] >= $split}]

  set moved {}
  set x 0
  set y 0
  foreach load $loads {
    lassign $load iterm ix iy
    if {([lindex [list $ix $iy] $axis] >= $split) == $slow_side} {
      lappend moved $iterm
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
  }
  set count [llength $moved]
  if {$count == 0 || $count == [llength $loads]} {
    error "eco5: no split of the [llength $loads] loads of $name"
  }
  set side [lindex {{west east} {south north}} $axis $slow_side]
  puts "eco5: $name driven by [$driver getName] ([[$driver getMaster] getName]), [ps $worst] ps at $slowest_name, $count of [llength $loads] loads to the $side"

  set buffer [odb::dbInst_create $block [$driver getMaster] eco5_[$driver getName]_$side]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  set second [odb::dbNet_create $block eco5_${name}_$side]
  $second setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $second
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $second
  }
  foreach changed [list $net $source $second] {
    dict set rewired [$changed getName] $changed
  }
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------
# The repair places its buffers on the short branch of each path, rather
# than at an endpoint that long paths share
repair_timing -hold -hold_margin 5 -setup_margin 10
report_stage "hold repair, extracted wires and new nets without"
global_connect
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco5: $added new cells"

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
set nets $rewired
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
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
puts "eco5: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco5.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# See eco_restart.tcl.
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_restart.tcl]
eco_detailed_route_restarting eco5
check_antennas -report_file $build_dir/reports/eco5_antennas.log
save_stage eco5

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco5.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $build_dir/eco5.spef
}
report_stage "after the repairs, extracted"
set worst 0
set over 0
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set slew [typical_slew $pin]
  set worst [expr {max($worst, $slew)}]
  if {$slew > 60e-12} {
    incr over
  }
}
puts "eco5: after the repairs, extracted clock-pin slew at TT [ps $worst] ps, $over pins over 60 ps"
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $build_dir/reports/eco5_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $build_dir/reports/eco5_hold.rpt

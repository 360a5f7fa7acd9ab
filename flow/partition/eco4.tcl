# ============================================================================
# eco4.tcl : second driver for a long clock net, routed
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
open_stage eco3 $macros $project_root/flow/partition/partition_func.sdc
foreach corner {slow fast typical} {
  read_spef -corner $corner $build_dir/eco3.spef
}
file mkdir $build_dir/reports
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M6 0.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc typical_slew {pin} {
  set scenes [list [sta::find_scene typical]]
  set vertex [lindex [$pin vertices] 0]
  expr {1e-12 * max([$vertex slew_scenes_string rise $scenes max 0 4],
                    [$vertex slew_scenes_string fall $scenes max 0 4])}
}

proc report_state {title} {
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
  puts "eco4: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  puts "eco4: $title clock-pin slew at TT [ps $worst] ps, $over pins over 60 ps"
}

report_state "eco3"

# ----------------------------------------------------------------------------
# Net to split
# ----------------------------------------------------------------------------
# The clock pin with the slowest edge names the net. Part of its loads go
# to a second driver of the same cell, placed at their centre and fed from
# the first driver's input net.
set slowest ""
set worst 0
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set slew [typical_slew $pin]
  if {$slew > $worst} {
    set worst $slew
    set slowest $pin
  }
}
# With no clock pin over the limit the round has nothing to do, and the
# database and its parasitics pass through unchanged.
if {$worst <= 60e-12} {
  puts "eco4: no clock pin over 60 ps at TT (worst [ps $worst] ps), database unchanged"
  save_stage eco4
  file copy -force $build_dir/eco3.spef $build_dir/eco4.spef
  exit
}
set net [[sta::sta_to_db_pin $slowest] getNet]
set driver ""
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
set source [[$driver findITerm A] getNet]
set box [$driver getBBox]
set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
set slowest_iterm [sta::sta_to_db_pin $slowest]

# The loads are split across the axis along which they spread most, at the
# driver, or at their median when they all lie on one side of it. The half
# that holds the slowest pin goes to the second driver.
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
  error "eco4: no split of the [llength $loads] loads of [$net getName]"
}
set side [lindex {{west east} {south north}} $axis $slow_side]
puts "eco4: [$net getName] driven by [$driver getName] ([[$driver getMaster] getName]), [ps $worst] ps at [get_full_name $slowest], $count of [llength $loads] loads to the $side"

# ----------------------------------------------------------------------------
# Second driver
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

set buffer [odb::dbInst_create $block [$driver getMaster] eco4_[$driver getName]_$side]
$buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
$buffer setPlacementStatus PLACED
set second [odb::dbNet_create $block eco4_[$net getName]_$side]
$second setSigType CLOCK
[$buffer findITerm A] connect $source
[$buffer findITerm Y] connect $second
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $second
}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "eco4: [$buffer getName] at [$buffer getLocation]"

foreach changed [list $net $source $second] {
  set wire [$changed getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco4.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# See eco_restart.tcl.
source [file join [file dirname [info script]] eco_route.tcl]
source [file join [file dirname [info script]] eco_restart.tcl]
eco_detailed_route_restarting eco4
save_stage eco4

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco4.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $build_dir/eco4.spef
}
report_state "after the second driver, extracted"

# ============================================================================
# eco_clock.tcl : clock leaf drivers moved to their loads, routed
# ============================================================================
# Reads the routed database ECO_FROM with its parasitics and writes ECO_TO.
#
# A clock net with a pin still over the slew limit at TT after the splits of
# the fourth and fifth rounds is one whose driver stands away from its
# registers, so that most of the net is one long wire (run 82: the driver of
# clknet_2_1_0_u_maint_ctrl/decide_gated_clk 20 um north of its eleven
# registers). A further second driver would load the net above it again,
# which is how that net came over the limit. Here the driver, and any dummy
# load that the tree builder hung on the net beside it, move to the centre
# of the registers, and the two nets of the driver are routed again. The
# arrivals below the driver move, so the hold round follows.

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
  global to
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
  puts "$to: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  puts "$to: $title clock-pin slew at TT [ps $worst] ps, $over pins over 60 ps"
}

report_state $from

# ----------------------------------------------------------------------------
# Nets over the limit
# ----------------------------------------------------------------------------
set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set slew [typical_slew $pin]
  if {$slew > 60e-12} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set slow_nets [$net getName] $net
  }
}
# With no clock pin over the limit the round has nothing to do, and the
# database and its parasitics pass through unchanged.
if {[dict size $slow_nets] == 0} {
  puts "$to: no clock pin over 60 ps at TT, database unchanged"
  save_stage $to
  file copy -force $build_dir/$from.spef $build_dir/$to.spef
  exit
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
global_route -start_incremental

# Each driver and the dummy loads on its net (cells with no output on the
# net and no clock pin of a register) go to the mean of the other loads.
set moved {}
set locked {}
set rewired [dict create]
foreach {name net} $slow_nets {
  set driver ""
  set dummies {}
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } else {
      lassign [$iterm getAvgXY] found ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
      incr count
    }
  }
  if {$driver eq "" || $count == 0} {
    error "$to: no driver or no load on $name"
  }
  set cx [expr {$x / $count}]
  set cy [expr {$y / $count}]
  foreach inst [concat [list $driver] $dummies] {
    set box [$inst getBBox]
    set old [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    $inst setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
    $inst setPlacementStatus PLACED
    lappend moved $inst
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
        dict set rewired [$other getName] $other
      }
    }
    puts "$to: [$inst getName] ([[$inst getMaster] getName]) of $name from [format {%.2f %.2f} {*}[lmap v $old {expr {double($v) / $dbu}}]] to the loads' mean [format {%.2f %.2f} [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]"
  }
}

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $moved {
  puts "$to: [$inst getName] legalised at [lmap v [$inst getLocation] {expr {double($v) / $dbu}}]"
}

# The moved cells' nets lose their wires, and so do the nets of the cells
# beside them at their new places, whose pin access is worked out again
set nets $rewired
foreach inst $moved {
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
    if {[[$other getMaster] isBlock]} {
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
source [file join [file dirname [info script]] eco_route.tcl]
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
report_state "after the moves, extracted"

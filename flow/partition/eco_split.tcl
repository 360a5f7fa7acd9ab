# ============================================================================
# eco_split.tcl : far loads of long nets behind a buffer, routed
# ============================================================================
# Reads the routed database ECO_FROM with its parasitics and writes ECO_TO.
#
# A net whose loads lie far from its driver can break the data-pin slew
# limit at its far loads while the driver's own slew is small: the wire's
# resistance sets the slew there. repair_design does not split such a net
# on extracted parasitics. This round finds every pin within SPLIT_MARGIN of
# the limit at any of the three corners, and for each such net moves the
# loads near its failing pins onto a new buffer placed at their centre.
# The new cells are legalised and their nets, and those of the cells beside
# them, routed again, as in the other routed rounds. The parasitics are
# read ahead of the SDC, as in the other late rounds.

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

# The cell libraries' transition limit (default_max_transition, ps), the
# margin below it at which a pin is taken, the buffer that drives the far
# loads, and the distance (um) around the failing pins within which the
# net's other loads move with them.
set slew_limit   320.0
set split_margin 30.0
set split_buffer BUFx4f_ASAP7_75t_L
set split_reach  2.0

proc report_stage {title} {
  global to
  puts "$to: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}

# Pins over a transition limit at any corner, as a list of {pin slew} from
# report_check_types. A line that is neither a heading, a rule nor a pin
# stops the round.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      lappend found [list $pin $slew]
      continue
    }
    error "eco_split: line not read: $line"
  }
  return $found
}

report_stage $from

# ----------------------------------------------------------------------------
# Pins near the limit, by net
# ----------------------------------------------------------------------------
# The SDC's unit is the ps; the tighter of the SDC's and Liberty's limits
# applies, so the SDC limit is set back to Liberty's once the pins are known.
set_max_transition [expr {$slew_limit - $split_margin}] [current_design]
set close [slew_violators]
set_max_transition $slew_limit [current_design]
puts "$to: [llength $close] pins over [expr {$slew_limit - $split_margin}] ps"

set by_net [dict create]
foreach entry $close {
  lassign $entry name slew
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    error "$to: no pin $name"
  }
  if {[$iterm getIoType] ne "INPUT"} {
    error "$to: $name is not a load pin; this round splits only nets whose far loads fail"
  }
  set net [$iterm getNet]
  dict lappend by_net [$net getName] $iterm
  puts "$to: $name [format %.1f $slew] ps on [$net getName]"
}

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------
# A load pin's place: the centre of its cell, in database units
proc pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

source [file join [file dirname [info script]] eco_route.tcl]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
set reach [expr {round($split_reach * $dbu)}]
set index 0
dict for {net_name failing} $by_net {
  set net [$block findNet $net_name]
  set xs {}
  set ys {}
  foreach iterm $failing {
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $reach}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $reach}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $reach}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $reach}]
  set loads {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [pin_xy $iterm] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq "" || [sta::sta_to_db_pin $pin] ne $iterm} {
      error "$to: no timing pin for [$iterm getName]"
    }
    lappend loads $pin
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $loads]
  set cx [expr {$sx / $count / $dbu}]
  set cy [expr {$sy / $count / $dbu}]
  set timing_net [sta::find_net $net_name]
  if {$timing_net eq "NULL" || $timing_net eq ""} {
    error "$to: no timing net $net_name"
  }
  set pins [llength [$net getITerms]]
  insert_buffer -buffer_cell $split_buffer -net $timing_net -load_pins $loads \
    -location [list $cx $cy] -buffer_name split_${to}_$index -net_name split_${to}_net$index
  puts "$to: $net_name: $count of its $pins pins behind a new $split_buffer at ([format %.2f $cx], [format %.2f $cy])"
  incr index
}
global_connect
report_stage "split, new nets without wires"

set added {}
foreach inst [$block getInsts] {
  if {[cell_rewired $before $inst]} {
    lappend added $inst
  }
}
foreach inst $added {
  puts "$to: new [$inst getName] [[$inst getMaster] getName]"
}
if {[llength $added] != $index} {
  error "$to: [llength $added] cells changed, [dict size $by_net] buffers inserted"
}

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

# The new cells' nets lose their wires, and so do the nets of the cells
# beside them, whose pin access is worked out again (DRT-1231)
set nets [dict create]
foreach inst $added {
  set box [$inst getBBox]
  set x1 [expr {[$box xMax] + $dbu / 2}]
  set x0 [expr {[$box xMin] - $dbu / 2}]
  set y0 [expr {[$box yMin] - $dbu / 10}]
  set y1 [expr {[$box yMax] + $dbu / 10}]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} {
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
report_stage "after the split, extracted"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $build_dir/reports/${to}_hold.rpt

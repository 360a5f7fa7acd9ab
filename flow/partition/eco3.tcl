# ============================================================================
# eco3.tcl : threshold swaps on the routed partition, no rerouting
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
open_stage eco2 $macros $project_root/flow/partition/partition_func.sdc
foreach corner {slow fast typical} {
  read_spef -corner $corner $build_dir/eco2.spef
}

set block [ord::get_db_block]
set db    [ord::get_db]

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc typical_slew {pin} {
  set scenes [list [sta::find_scene typical]]
  set vertex [lindex [$pin vertices] 0]
  expr {1e-12 * max([$vertex slew_scenes_string rise $scenes max 0 4],
                    [$vertex slew_scenes_string fall $scenes max 0 4])}
}

# The same cell one threshold lower, or "" at SLVT. The flavours share one
# footprint and pin shapes, so the routed wires stay valid.
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {[regsub {_R$} $name _L faster] || [regsub {_L$} $name _SL faster]} {
    return [[ord::get_db] findMaster $faster]
  }
  return ""
}

proc swap {inst} {
  set master [faster_master $inst]
  if {$master eq "" || $master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc report_state {title} {
  set worst_slew 0
  set over 0
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slew [typical_slew $pin]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > 60e-12} {
      incr over
    }
  }
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $name] && ![string match FILLER* $name] && ![string match TAP* $name]} {
      incr cells
      if {[string match *_SL $name]} {
        incr slvt
      }
    }
  }
  puts "eco3: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  puts "eco3: $title clock-pin slew at TT [ps $worst_slew] ps, $over pins over 60 ps, SLVT [format %.2f [expr {100.0 * $slvt / $cells}]]% of $cells cells"
}

report_state "eco2"

# ----------------------------------------------------------------------------
# Clock leaves over the TT slew limit
# ----------------------------------------------------------------------------
# A leaf driver goes one threshold lower where that alone brings its pins
# under the limit. Swaps further up the tree would move the arrival of many
# registers, so they are not made.
set slew_limit 60e-12
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] || [typical_slew $pin] <= $slew_limit} {
    continue
  }
  set driver ""
  foreach other [get_pins -of_objects [$pin net]] {
    if {[sta::pin_direction $other] eq "output"} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  set old [$inst getMaster]
  set before [typical_slew $pin]
  if {![swap $inst]} {
    continue
  }
  if {[typical_slew $pin] > $slew_limit} {
    $inst swapMaster $old
    puts "eco3: [get_full_name $pin] [ps $before] ps at TT, [[$inst getMaster] getName] one threshold lower is not enough"
  } else {
    puts "eco3: [get_full_name $pin] [ps $before] to [ps [typical_slew $pin]] ps at TT, [$old getName] -> [[$inst getMaster] getName]"
  }
}
report_state "after clock swaps"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Each pass takes every cell on the failing paths one threshold lower. A swap
# that leaves a hold miss behind is taken back.
set setup_margin 3e-12
set hold_floor   1e-12
for {set pass 1} {$pass <= 6} {incr pass} {
  set ends [sta::find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
  if {[llength $ends] == 0} {
    break
  }
  set swapped {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port] || [sta::is_clock $pin]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock] || [lsearch -exact $swapped $inst] >= 0} {
        continue
      }
      set old [$inst getMaster]
      if {[swap $inst]} {
        lappend swapped $inst $old
      }
    }
  }
  set undone 0
  foreach {inst old} $swapped {
    set worst_hold 1
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      foreach end [sta::find_timing_paths -path_delay min -through [list $pin] -group_path_count 1] {
        set worst_hold [expr {min($worst_hold, [$end slack])}]
      }
    }
    if {$worst_hold < $hold_floor} {
      $inst swapMaster $old
      incr undone
    }
  }
  puts "eco3: pass $pass, [llength $ends] endpoints under [ps $setup_margin] ps, [expr {[llength $swapped] / 2}] swaps, $undone taken back for hold"
  if {[llength $swapped] / 2 == $undone} {
    break
  }
}
report_state "after setup swaps"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
save_stage eco3
file copy -force $build_dir/eco2.spef $build_dir/eco3.spef

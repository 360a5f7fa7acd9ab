# ============================================================================
# eco_swap.tcl : threshold swaps after the last routed round, no rerouting
# ============================================================================
# Reads the routed database ECO_FROM with its parasitics and writes ECO_TO.
#
# The second drivers of the fourth and fifth rounds load the clock nets
# above them, and the hold buffers of the later rounds can take setup slack
# at SS. This round takes the drivers of clock pins still over
# the slew limit at TT, and then the cells of the failing setup paths, one
# threshold lower, and routes nothing: the flavours of a cell share one
# footprint and pin shapes, so the routed wires and the sixth round's
# parasitics stay valid.
#
# The parasitics are read ahead of the SDC, as in the sixth round, so that
# the port budgets take sign-off's reference register and a swap on a port
# path is judged against the hold that sign-off sees.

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

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# The same cell one threshold lower, or "" at SLVT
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

proc typical_slew {pin} {
  set scenes [list [sta::find_scene typical]]
  set vertex [lindex [$pin vertices] 0]
  expr {1e-12 * max([$vertex slew_scenes_string rise $scenes max 0 4],
                    [$vertex slew_scenes_string fall $scenes max 0 4])}
}

# Register clock pins over the limit at TT, macros aside
proc slow_clock_pins {limit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    if {[typical_slew $pin] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# The worst TT slew at the register clock pins of a database net
proc net_slew {net} {
  global register_clock_pins
  set worst 0
  if {[dict exists $register_clock_pins [$net getName]]} {
    foreach pin [dict get $register_clock_pins [$net getName]] {
      set worst [expr {max($worst, [typical_slew $pin])}]
    }
  }
  return $worst
}

# The cell that drives a database net, or ""
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc report_state {title} {
  global to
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
  puts "$to: $title clock-pin slew at TT [ps $worst_slew] ps, $over pins over 60 ps"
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
  puts "$to: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  puts "$to: $title SLVT [format %.2f [expr {100.0 * $slvt / $cells}]]% of $cells cells"
}

report_state $from

# ----------------------------------------------------------------------------
# Clock pins over the TT slew limit
# ----------------------------------------------------------------------------
# The driver of each slow net goes one threshold lower, and where that is
# not enough, the driver of its input net too. A swap moves the arrival
# of every register below it, so it is kept only if the net then meets the
# limit and the worst hold slack stays at or above the lesser of its value
# before and the floor; otherwise both are taken back.
set slew_limit 60e-12
set hold_floor 1e-12
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    dict lappend register_clock_pins [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
}
set tried {}
foreach pin [slow_clock_pins $slew_limit] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  set leaf [net_driver $net]
  if {$leaf eq "" || [lsearch -exact $tried $leaf] >= 0} {
    continue
  }
  lappend tried $leaf
  set before_slew [net_slew $net]
  set before_hold [sta::worst_slack_cmd min]
  set changed {}
  set upstream ""
  set input [$leaf findITerm A]
  if {$input ne "NULL" && [$input getNet] ne "NULL"} {
    set upstream [net_driver [$input getNet]]
  }
  foreach inst [list $leaf $upstream] {
    if {$inst eq "" || [net_slew $net] <= $slew_limit} {
      continue
    }
    set old [$inst getMaster]
    if {[swap $inst]} {
      lappend changed $inst $old
    }
  }
  set after_slew [net_slew $net]
  set hold [sta::worst_slack_cmd min]
  if {$after_slew <= $slew_limit && $hold >= min($before_hold, $hold_floor)} {
    set names [lmap {inst old} $changed {list [$inst getName] [$old getName] [[$inst getMaster] getName]}]
    puts "$to: [$net getName] [ps $before_slew] to [ps $after_slew] ps at TT, hold [ps $before_hold] to [ps $hold] ps, $names"
  } else {
    foreach {inst old} $changed {
      $inst swapMaster $old
    }
    puts "$to: [$net getName] [ps $before_slew] ps at TT, not met by [expr {[llength $changed] / 2}] swaps (slew [ps $after_slew] ps, hold [ps $hold] ps), taken back"
  }
}
report_state "after clock swaps"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Each pass takes every cell on the failing paths one threshold lower. A swap
# that leaves a hold slack under the floor behind is taken back. Clock cells
# are not swapped, so that no register's arrival moves.
# A cell on a hold path from an input or to an output keeps 2 ps more:
# with several corners loaded the port budgets take another reference
# register than sign-off does at FF (0.2 ps apart in run 82, see
# eco_hold.tcl).
set setup_margin 3e-12
set hold_floor   1e-12
set port_hold_floor 3e-12
set sta_cells [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
  # -slack_max is read in the SDC's time unit (ps), slacks come in seconds
  set ends [sta::find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max [expr {$setup_margin * 1e12}]]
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
        dict set sta_cells $inst [$pin instance]
      }
    }
  }
  set undone 0
  foreach {inst old} $swapped {
    set worst_hold 1
    set port_hold 1
    foreach pin [get_pins -of_objects [dict get $sta_cells $inst] -filter "direction == output"] {
      foreach end [sta::find_timing_paths -path_delay min -through [list $pin] -group_path_count 1] {
        set worst_hold [expr {min($worst_hold, [$end slack])}]
      }
      foreach end [concat \
                     [sta::find_timing_paths -path_delay min -from [all_inputs -no_clocks] -through [list $pin] -group_path_count 1] \
                     [sta::find_timing_paths -path_delay min -through [list $pin] -to [all_outputs] -group_path_count 1]] {
        set port_hold [expr {min($port_hold, [$end slack])}]
      }
    }
    if {$worst_hold < $hold_floor || $port_hold < $port_hold_floor} {
      $inst swapMaster $old
      incr undone
    }
  }
  puts "$to: pass $pass, [llength $ends] endpoints under [ps $setup_margin] ps, [expr {[llength $swapped] / 2}] swaps, $undone taken back for hold"
  if {[llength $swapped] / 2 == $undone} {
    break
  }
}
report_state "after setup swaps"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
save_stage $to
file copy -force $build_dir/$from.spef $build_dir/$to.spef

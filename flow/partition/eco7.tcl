# ============================================================================
# eco7.tcl : threshold swaps after the last routed round, no rerouting
# ============================================================================
# The hold buffers of the fifth and sixth rounds can take setup slack at SS.
# This round takes the cells of the failing setup paths one threshold lower,
# as the third round does, and routes nothing: the flavours of a cell share
# one footprint and pin shapes, so the routed wires and the sixth round's
# parasitics stay valid.
#
# The parasitics are read ahead of the SDC, as in the sixth round, so that
# the port budgets take sign-off's reference register and a swap on a port
# path is judged against the hold that sign-off sees.

source [file join [file dirname [info script]] .. common kit.tcl]

proc read_kit_libraries {macros} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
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
source $platform_dir/liberty_suppressions.tcl
read_kit_libraries $macros
read_db $build_dir/eco6.odb
source $platform_dir/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco6.spef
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

proc report_state {title} {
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
  puts "eco7: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  puts "eco7: $title SLVT [format %.2f [expr {100.0 * $slvt / $cells}]]% of $cells cells"
}

report_state "eco6"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Each pass takes every cell on the failing paths one threshold lower. A swap
# that leaves a hold slack under the floor behind is taken back. Clock cells
# are not swapped, so that no register's arrival moves.
set setup_margin 3e-12
set hold_floor   1e-12
for {set pass 1} {$pass <= 8} {incr pass} {
  set ends [sta::find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $setup_margin]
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
  puts "eco7: pass $pass, [llength $ends] endpoints under [ps $setup_margin] ps, [expr {[llength $swapped] / 2}] swaps, $undone taken back for hold"
  if {[llength $swapped] / 2 == $undone} {
    break
  }
}
report_state "after setup swaps"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
save_stage eco7
file copy -force $build_dir/eco6.spef $build_dir/eco7.spef

# ============================================================================
# kit.tcl : asap7 views, corners and stage database helpers
# ============================================================================

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    [file normalize $::env(STAGE_BUILD)]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
proc vt_tag {vt} {
  return [string map {VT ""} $vt]
}

proc read_kit_lefs {macros} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(ASAP7_USE_VT) {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# Slow is SS 0.63 V 100 C and fast is FF 0.77 V 0 C. The macros have one
# typical view, which stands in both corners.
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

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc open_stage {name macros sdc} {
  global platform_dir build_dir
  source $platform_dir/liberty_suppressions.tcl
  read_kit_libraries $macros
  read_db $build_dir/$name.odb
  source $platform_dir/setRC.tcl
  read_flow_sdc $sdc
}

# scan_en is left free so that repair also sees the shift paths.
proc read_flow_sdc {sdc} {
  set ::scan_en_free 1
  read_sdc $sdc
  set_dont_use $::env(DONT_USE_CELLS)
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every signal pin goes in one block at the middle of the south edge, three
# M5 tracks apart, so the block is 0.144 um a pin wide and 5% more for the
# slots lost at its ends.
proc place_pin_block {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set span  [expr {1.05 * 0.144 * [llength [$block getBTerms]]}]
  set x1    [expr {int(floor(($width - $span) / 2))}]
  set x2    [expr {int(ceil(($width + $span) / 2))}]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 3 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude top:* \
    -exclude bottom:0-$x1 -exclude bottom:$x2-[expr {round($width) + 1}]
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  puts "saved $build_dir/$name.odb"
}

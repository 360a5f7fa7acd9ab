# ============================================================================
# views.tcl : engine abstract and timing view for one corner
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

set macros  {fakeregfile_128x64}
set stage   $::env(VIEW_STAGE)
set corner  $::env(VIEW_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM

# One corner per session, because with several corners loaded every view
# takes the slow corner's clock-to-output.
source $platform_dir/liberty_suppressions.tcl
foreach vt $::env(ASAP7_USE_VT) {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $::env(PARTITION_LIB_[string toupper $corner])
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Read ahead of the SDC, as sign-off does, so that the port budgets take
# sign-off's reference register at this corner.
if {$stage in {routed final}} {
  read_spef $build_dir/$stage.spef
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Constraints without drivers
# ----------------------------------------------------------------------------
# write_timing_model would count the driving cell into every arc, and the
# engine SDC has no switch to leave it out. A copy without its one
# set_driving_cell line is read instead, and any other count stops the run.
set stream [open $project_root/flow/engine/engine_func.sdc]
set text   [read $stream]
close $stream
set count [regsub -all -line {^set_driving_cell .*$} $text "" text]
if {$count != 1} {
  error "views: expected one set_driving_cell line in engine_func.sdc, found $count"
}
set sdc_copy $build_dir/views_$corner.sdc
set stream [open $sdc_copy w]
puts -nonewline $stream $text
close $stream

if {$stage ni {floorplan pdn scan global_place placed}} {
  set ::clock_tree_built 1
}
read_sdc $sdc_copy

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------
write_timing_model -library_name rse_engine_$corner $build_dir/rse_engine_$corner.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer in use is blocked over the whole engine, which also covers the
# M7 keep-outs over the monitors. M8 and M9 carry only the mesh, so their
# blanket obstructions are taken out, and the M8 straps join the power pins
# beside the M9 straps that the tool writes there.
if {$corner eq "slow"} {
  set block    [ord::get_db_block]
  set dbu      [$block getDbUnitsPerMicron]
  set lef_file $build_dir/rse_engine.lef

  write_abstract_lef -bloat_occupied_layers $lef_file.raw
  set stream [open $lef_file.raw]
  set text   [read $stream]
  close $stream

  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    error "views: no OBS section in the abstract"
  }
  set obstruction [string range $text {*}$span]
  set count [regsub -all {\n\s*LAYER M[89] ;\n\s*RECT [^;]*;} $obstruction "" obstruction]
  if {$count != 2} {
    error "views: expected blanket M8 and M9 obstructions, found $count"
  }
  set text [string replace $text {*}$span $obstruction]

  foreach net {VDD VSS} {
    set rects ""
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M8"} {
          append rects [format "        RECT  %.3f %.3f %.3f %.3f ;\n" \
            [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire yMin]) / $dbu}] \
            [expr {double([$wire xMax]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
        }
      }
    }
    if {$rects eq ""} {
      error "views: no M8 strap on $net"
    }
    set count [regsub "(\n  PIN $net\n.*?\n    PORT\n)" $text "\\1      LAYER M8 ;\n$rects" text]
    if {$count != 1} {
      error "views: no power pin $net in the abstract"
    }
  }

  set layers [lsort -unique [regexp -all -inline {M\d} [join [regexp -all -inline {LAYER M\d} $obstruction]]]]
  if {$layers ne {M1 M2 M3 M4 M5 M6 M7}} {
    error "views: abstract obstructs {$layers}, expected M1 to M7"
  }

  set stream [open $lef_file w]
  puts -nonewline $stream $text
  close $stream
  file delete $lef_file.raw
  puts "views: abstract obstructs $layers, power pins on M8 and M9"
}

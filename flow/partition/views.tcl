# ============================================================================
# views.tcl : partition abstract and timing view for one corner
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

set macros  {fakeram_256x128 fakeram7_128x64}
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
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl

# The view is written without the port drivers, because write_timing_model
# would count the driving cell into every arc.
set ::views_without_drivers 1
if {$stage ni {floorplan pdn scan global_place scan_stitch placed}} {
  set ::clock_tree_built 1
}
read_sdc $project_root/flow/partition/partition_func.sdc

# Routed stages are extracted, earlier ones estimated
if {$stage in {routed final}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name rse_partition_$corner $build_dir/rse_partition_$corner.lib

# The abstract blocks every layer the partition uses, M1 to M6. The keep-out
# is added as an M7 obstruction afterwards, because an M7 obstruction in the
# database would make the abstract block M7 over the whole partition.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set boxes [$block getBlockages]
  if {[llength $boxes] != 1} {
    error "views: expected the keep-out as the only placement blockage, found [llength $boxes]"
  }
  set box [[lindex $boxes 0] getBBox]
  set keepout [format "%.3f %.3f %.3f %.3f" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]

  set lef_file $build_dir/rse_partition.lef
  write_abstract_lef -bloat_occupied_layers $lef_file.raw
  set stream [open $lef_file.raw]
  set text [read $stream]
  close $stream
  set count [regsub {(\n\s*OBS\s*\n)} $text "\\1    LAYER M7 ;\n      RECT $keepout ;\n" text]
  if {$count != 1} {
    error "views: no OBS section in the abstract"
  }
  set stream [open $lef_file w]
  puts -nonewline $stream $text
  close $stream
  file delete $lef_file.raw
  puts "views: keep-out on M7 at $keepout"
}

# ============================================================================
# handoff_sdc.tcl : resolved constraints of one level and mode
# ============================================================================

source [file join [file dirname [info script]] kit.tcl]

set level   $::env(HANDOFF_LEVEL)
set mode    $::env(HANDOFF_MODE)
set stage   $::env(HANDOFF_STAGE)
set design  [dict get {partition rse_partition engine rse_engine} $level]
set macros  [dict get {partition {fakeram_256x128 fakeram7_128x64} engine {fakeregfile_128x64}} $level]
set lib_dir $platform_dir/lib/NLDM

# ----------------------------------------------------------------------------
# Slow corner and database
# ----------------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
foreach vt $::env(ASAP7_USE_VT) {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
if {$level eq "engine"} {
  read_liberty $::env(PARTITION_LIB_SLOW)
}
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics, then the project's SDC
# ----------------------------------------------------------------------------
# Parasitics come first, as in sign-off, so that each port budget takes the
# register nearest the mean clock arrival on the real wires.
if {$stage in {routed final}} {
  read_spef $build_dir/$stage.spef
  set parasitics "extracted parasitics ($stage.spef)"
} else {
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
}

set reference "Clocks are ideal, so every budget counts from the clock edge."
if {$stage ni {floorplan pdn scan global_place placed}} {
  set ::clock_tree_built 1
  set reference "Each -reference_pin names the register whose clock arrival was\n# nearest the mean at that corner, and the budget counts from it."
}
read_sdc $project_root/flow/$level/${level}_$mode.sdc

# ----------------------------------------------------------------------------
# Resolved SDC
# ----------------------------------------------------------------------------
set sdc_file $build_dir/${design}_$mode.sdc
write_sdc -no_timestamp $sdc_file.raw
set stream [open $sdc_file.raw]
set text   [read $stream]
close $stream

set stream [open $sdc_file w]
puts $stream "# $design, mode $mode, from the $stage database"
puts $stream "#"
puts $stream "# Port budgets were resolved at the slow corner (SS, 0.63 V, 100 C)"
puts $stream "# on $parasitics."
puts $stream "# $reference"
puts $stream "# Times are in ps and capacitances in fF."
puts $stream ""
puts -nonewline $stream $text
close $stream
file delete $sdc_file.raw
puts "handoff_sdc: wrote $sdc_file"

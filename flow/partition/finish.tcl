# ============================================================================
# finish.tcl : partition filler, final database, DEF and GDS
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

set macros {fakeram_256x128 fakeram7_128x64}
set ::clock_tree_built 1
open_stage $::env(FINISH_FROM) $macros $project_root/flow/partition/partition_func.sdc

# ----------------------------------------------------------------------------
# Filler and supplies
# ----------------------------------------------------------------------------
# Plain fillers only, because decap cells placed after routing can break
# spacing to the signal wires. Each gap takes a filler of its neighbours'
# threshold voltage, so every flavour in use is offered.
set fillers {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend fillers FILLER_ASAP7_75t_[vt_tag $vt] FILLERxp5_ASAP7_75t_[vt_tag $vt]
}
filler_placement $fillers
global_connect
check_placement -verbose
save_stage final


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# The monitor keep-out stays in the database and in the abstract. The DEF
# for streaming goes without it, so that no obstruction becomes a shape.
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build_dir/final.def

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# KLayout resolves the technology's LEF paths from the DEF's folder, so the
# run-time technology file is written with that folder as its reference.
set stream_dir $build_dir/stream
file mkdir $stream_dir
file copy -force $platform_dir/lef/asap7_tech_1x_201209.lef $stream_dir/klayout_tech.lef

set lefs [list $stream_dir/klayout_tech.lef]
set gds  {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  lappend gds  $platform_dir/gds/asap7sc7p5t_28_[vt_tag $vt]_220121a.gds
}
foreach macro $macros {
  lappend lefs $platform_dir/lef/$macro.lef
}

exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $stream_dir/klayout.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build_dir >@ stdout 2>@ stderr

# The SRAM models have no layout, so their cells stay empty in the stream.
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=rse_partition \
  -rd in_def=$build_dir/final.def \
  -rd in_files=[join $gds " "] \
  -rd seal_file= \
  -rd out_file=$build_dir/final.gds \
  -rd tech_file=$stream_dir/klayout.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "saved $build_dir/final.gds"

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
# For the scan flush and flat timing at the engine. The kit has one
# extraction corner, so one SPEF serves both. Extraction drops the router's
# patches, so it comes after the DEF and GDS are written.
write_verilog $build_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# ============================================================================
# finish.tcl : engine Vt swap, filler, final database, GDS and IR
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

set macros {fakeregfile_128x64}
set ::clock_tree_built 1

source $platform_dir/liberty_suppressions.tcl
read_kit_libraries $macros
read_liberty -corner slow $::env(PARTITION_LIB_SLOW)
read_liberty -corner fast $::env(PARTITION_LIB_FAST)
read_db $build_dir/routed.odb
source $platform_dir/setRC.tcl
read_flow_sdc $project_root/flow/engine/engine_func.sdc

# ----------------------------------------------------------------------------
# Threshold voltage
# ----------------------------------------------------------------------------
# SLVT cells with setup slack to spare become LVT, on the route stage's
# extracted parasitics (vt_swap.tcl), before the fillers take their
# neighbours' flavour.
read_spef -corner slow $build_dir/routed.spef
read_spef -corner fast $build_dir/routed.spef
source [file join [file dirname [info script]] vt_swap.tcl]
vt_swap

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
# The M7 keep-outs over the monitors stay in the database. The DEF for
# streaming goes without them, so that no obstruction becomes a shape.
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
lappend lefs $::env(PARTITION_LEF)
lappend gds  [file normalize $::env(PARTITION_GDS)]

exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt \
  --output $stream_dir/klayout.lyt \
  --lef-files {*}$lefs \
  --reference-dir $build_dir >@ stdout 2>@ stderr

# The regfile and the SRAMs inside the partition have no layout, so their
# cells stay empty in the stream.
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
  -rd design_name=rse_engine \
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
# For the scan flush and flat timing with the partitions. The kit has one
# extraction corner, so one SPEF serves both. Extraction drops the router's
# patches, so it comes after the DEF and GDS are written.
write_verilog $build_dir/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). They take the extraction rules' values. The sources are the
# bump points written with the grid.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
file mkdir $build_dir/reports
# This estimate is not the sign-off figure. A net that fails its connectivity
# check (PSM-0069) is reported here and left to the sign-off command's grid
# and LVS checks, so that the stage still hands over its database.
foreach {net volts} {VDD 0.70 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $volts
  if {[catch {
    analyze_power_grid -net $net -corner slow -vsrc $build_dir/$net.vsrc \
      -error_file $build_dir/reports/ir_$net.rpt
  } message]} {
    puts "finish: no IR estimate on $net: $message"
  }
}

# ============================================================================
# place.tcl : engine global placement and scan stitching
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

set macros {fakeregfile_128x64}

source $platform_dir/liberty_suppressions.tcl
read_kit_libraries $macros
read_liberty -corner slow $::env(PARTITION_LIB_SLOW)
read_liberty -corner fast $::env(PARTITION_LIB_FAST)
read_db $build_dir/scan.odb
source $platform_dir/setRC.tcl
read_flow_sdc $project_root/flow/engine/engine_func.sdc

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Engine signals stop at M7, because M8 and M9 carry power only.
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The pins were fixed at floorplan by edge and lane, so the placer draws each
# lane's logic under its own pins. The timing-driven passes keep their
# buffers. Undone, they left repair_design to place 8,800 buffers over the
# partitions, and 349 of them found no legal site within reach.
global_placement -timing_driven -density 0.70

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $project_root/flow/engine/scan_stitch.tcl
save_stage global_place

# ============================================================================
# place.tcl : global placement, scan stitching, repair and legalisation
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

set macros  {fakeram_256x128 fakeram7_128x64}
# At 0.60 the logic packed into clusters beside the SRAM columns and left
# rows between the north ends of the columns empty; the detailed router then
# did not converge there (runs/partition_route.rst), and the early IR study
# found the drop within the partition's share only with the cells spread.
set density 0.50
open_stage scan $macros $project_root/flow/partition/partition_func.sdc
file mkdir $build_dir/reports

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# A first pass without pins orders the pin block, then the timing-driven
# pass places against it.
global_placement -skip_io -density $density
place_pin_block
global_placement -timing_driven -routability_driven -density $density
save_stage global_place

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source $project_root/flow/partition/scan_stitch.tcl
save_stage scan_stitch

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Both corners are loaded, and setup binds at the slow one. Every port gets
# its own buffer first, so that no port net reaches into the logic.
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
save_stage placed

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $build_dir/reports/placed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/reports/placed_hold.rpt

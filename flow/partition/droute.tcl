# ============================================================================
# droute.tcl : partition detailed route and extracted reports
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

set macros {fakeram_256x128 fakeram7_128x64}
set ::clock_tree_built 1
open_stage global_route $macros $project_root/flow/partition/partition_func.sdc
file mkdir $build_dir/reports
set_routing_layers -signal M2-M6 -clock M2-M6
read_guides $build_dir/route.guide

proc report_stage {title} {
  puts "route: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router is stopped after 20 iterations. Left to 64, it spent over an
# hour of stubborn-tile passes on one last violation. The nets of any
# violation left then lose their wires and are routed again, at most twice.
proc violation_nets {report} {
  set names {}
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[string match "*srcs:*" $line]} {
      foreach token [regexp -all -inline {net:\S+} $line] {
        lappend names [string range $token 4 end]
      }
    }
  }
  close $stream
  return [lsort -unique $names]
}

set block [ord::get_db_block]
for {set attempt 0} {1} {incr attempt} {
  detailed_route \
    -output_drc $build_dir/reports/route_drc.rpt \
    -droute_end_iter 20 \
    -verbose 1
  set names [violation_nets $build_dir/reports/route_drc.rpt]
  if {$attempt == 2 || ![llength $names]} {
    break
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  puts "route: [llength $names] nets of the remaining violations lose their wires"
}
check_antennas -report_file $build_dir/reports/route_antennas.log
save_stage routed

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
# The database is saved first, because extraction drops the router's patches.
# The SPEF is read for each corner on its own, so that the fast corner's hold
# is not timed with the slow corner's wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/routed.spef
read_spef -corner slow $build_dir/routed.spef
read_spef -corner fast $build_dir/routed.spef
report_stage "detailed route, extracted"
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $build_dir/reports/routed_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $build_dir/reports/routed_hold.rpt

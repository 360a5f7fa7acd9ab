# ============================================================================
# eco5.tcl : delay buffers at the last hold endpoints, routed
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

set macros {fakeram_256x128 fakeram7_128x64}
set ::clock_tree_built 1
open_stage eco4 $macros $project_root/flow/partition/partition_func.sdc
read_spef -corner slow $build_dir/eco4.spef
read_spef -corner fast $build_dir/eco4.spef
file mkdir $build_dir/reports
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M6 0.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc report_stage {title} {
  puts "eco5: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

report_stage "eco4"

# ----------------------------------------------------------------------------
# Endpoints to delay
# ----------------------------------------------------------------------------
# The score banks' write data keep a few hold misses after the clock rounds,
# and the earlier rounds skip macro pins. Each endpoint short of the margin
# gets a chain of RVT buffers in front of it, one for every 12 ps missing,
# where its setup slack covers the chain with 30 ps to spare.
set hold_margin  5e-12
set step         12e-12
set setup_spare  30e-12
set buffer_cell  BUFx2_ASAP7_75t_R
# The paths are read into a list first, because each later search frees the
# path ends of the one before.
set shorts {}
foreach end [sta::find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
               -slack_max $hold_margin] {
  lappend shorts [$end pin] [$end slack]
}
set chains {}
foreach {pin slack} $shorts {
  if {[$pin is_top_level_port]} {
    continue
  }
  set count [expr {int(ceil(($hold_margin - $slack) / $step))}]
  set setup [[lindex [sta::find_timing_paths -path_delay max -to [list $pin]] 0] slack]
  if {$setup < $count * $step + $setup_spare} {
    puts "eco5: [get_full_name $pin] at [ps $slack] ps hold slack has only [ps $setup] ps setup slack"
    continue
  }
  lappend chains $pin $count
  puts "eco5: [get_full_name $pin] at [ps $slack] ps hold slack, [ps $setup] ps setup slack, $count buffers"
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

set master [[ord::get_db] findMaster $buffer_cell]
set rewired [dict create]
set added 0
foreach {pin count} $chains {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set source [$iterm getNet]
  dict set rewired [$source getName] $source
  for {set link 0} {$link < $count} {incr link} {
    incr added
    set inst [odb::dbInst_create $block $master eco5_hold_$added]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block eco5_hold_${added}_net]
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    set source $net
  }
  $iterm disconnect
  $iterm connect $source
}
global_connect
puts "eco5: $added buffers at [expr {[llength $chains] / 2}] endpoints"

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The new buffers' nets lose their wires, and so do the nets of the cells
# beside them, whose pin access is worked out again (DRT-1231)
set nets $rewired
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $dbu / 2}]
  set x2 [expr {[$box xMax] + $dbu / 2}]
  set y1 [expr {[$box yMin] - $dbu / 10}]
  set y2 [expr {[$box yMax] + $dbu / 10}]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x1 || [$obox xMin] > $x2 || [$obox yMax] < $y1 || [$obox yMin] > $y2} {
      continue
    }
    if {[[$other getMaster] isBlock] && $other ne $inst} {
      continue
    }
    foreach other_iterm [$other getITerms] {
      set net [$other_iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
}
foreach {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco5: [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco5.rpt

estimate_parasitics -global_routing
report_stage "buffers, estimated"

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# A pin left without access point stops the router. Its net loses its wire
# and the router runs again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $build_dir/reports/eco5_drc.rpt \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {$attempt == 3 || ![llength $pins]} {
    error $message
  }
  foreach {-> name} $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "eco5: no pin $name"
    }
    set box [[$iterm getInst] getBBox]
    set x0 [expr {[$box xMin] - $dbu}]
    set y0 [expr {[$box yMin] - $dbu}]
    set x1 [expr {[$box xMax] + $dbu}]
    set y1 [expr {[$box yMax] + $dbu}]
    set cleared 0
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
        continue
      }
      foreach other_iterm [$inst getITerms] {
        set net [$other_iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    if {$cleared == 0} {
      error "eco5: no wire to remove near $name"
    }
    puts "eco5: $cleared nets near $name lose their wires"
  }
}
check_antennas -report_file $build_dir/reports/eco5_antennas.log
save_stage eco5

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco5.spef
read_spef -corner slow $build_dir/eco5.spef
read_spef -corner fast $build_dir/eco5.spef
report_stage "after the buffers, extracted"
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $build_dir/reports/eco5_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $build_dir/reports/eco5_hold.rpt

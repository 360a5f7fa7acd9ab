# ============================================================================
# route_split.tcl : engine global route trial by net class
# ============================================================================
# Usage: STAGE_BUILD=build/engine ASAP7_USE_VT="LVT RVT SLVT" PARTITION_LEF=...
#   ROUTE_SPLIT_KEEP=all|local|long openroad -exit flow/engine/route_split.tcl
# A long net spans more than ROUTE_SPLIT_SPAN um (100) from east to west. The
# nets left out are marked special, which the global router skips, so the
# trial's database is never saved. Nets that reach a clock pin, and nets of
# over 200 pins, are always left out.
source [file join [file dirname [info script]] .. common kit.tcl]

set macros {fakeregfile_128x64}
read_kit_lefs $macros
read_lef $::env(PARTITION_LEF)
read_db $build_dir/placed.odb

set keep [expr {[info exists ::env(ROUTE_SPLIT_KEEP)] ? $::env(ROUTE_SPLIT_KEEP) : "all"}]
set span [expr {[info exists ::env(ROUTE_SPLIT_SPAN)] ? $::env(ROUTE_SPLIT_SPAN) : 100.0}]
if {$keep ni {all local long}} {
  error "route_split: ROUTE_SPLIT_KEEP '$keep' is not all, local or long"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Net classes
set counts [dict create clock 0 long 0 local 0 skipped 0]
set long_um 0.0
set local_um 0.0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set width  [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
  set height [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock || [llength $xs] > 200} {
    set class clock
  } elseif {$width > $span} {
    set class long
    set long_um [expr {$long_um + $width + $height}]
  } else {
    set class local
    set local_um [expr {$local_um + $width + $height}]
  }
  dict incr counts $class
  if {$class eq "clock" || ($keep eq "local" && $class eq "long") || ($keep eq "long" && $class eq "local")} {
    $net setSpecial
    dict incr counts skipped
  }
}
puts [format "split: keep %s, span %.0f um: %d clock or high-fanout, %d long (HPWL %.0f um), %d local (HPWL %.0f um), %d left out" \
  $keep $span [dict get $counts clock] [dict get $counts long] $long_um [dict get $counts local] $local_um [dict get $counts skipped]]

# Same layers and reserves as the route stage
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M7 0.0

pin_access
global_route -congestion_iterations 10 -verbose -allow_congestion \
  -congestion_report_file $build_dir/congestion_$keep.rpt

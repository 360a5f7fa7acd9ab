# ============================================================================
# eco2.tcl : second partition repair on the routed database
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

# The clock-pin slew limit applies at TT, so the typical libraries are read
# into a third corner beside the kit's two.
proc read_kit_libraries {macros} {
  global platform_dir
  set lib_dir $platform_dir/lib/NLDM
  define_corners slow fast typical
  foreach {corner process} {slow SS fast FF typical TT} {
    foreach vt $::env(ASAP7_USE_VT) {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $lib_dir/$macro.lib
    }
  }
}

set macros {fakeram_256x128 fakeram7_128x64}
set ::clock_tree_built 1
open_stage eco $macros $project_root/flow/partition/partition_func.sdc
file mkdir $build_dir/reports
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-M6 0.0

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_route.tcl]

proc report_stage {title} {
  puts "eco2: $title"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  expr {max([$vertex slew rise max], [$vertex slew fall max])}
}

proc typical_slew {pin} {
  set scenes [list [sta::find_scene typical]]
  set vertex [lindex [$pin vertices] 0]
  expr {1e-12 * max([$vertex slew_scenes_string rise $scenes max 0 4],
                    [$vertex slew_scenes_string fall $scenes max 0 4])}
}

proc pin_center {pin} {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {pin} {
  foreach other [get_pins -of_objects [$pin net]] {
    if {[sta::pin_direction $other] eq "output"} {
      return $other
    }
  }
  return ""
}

# A new buffer in front of the given load pins. The database is edited
# directly, because insert_buffer fails on nets annotated from SPEF.
proc buffer_loads {pins cell name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  set old [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $old
  [$inst findITerm Y] connect $net
}

# Register clock pins that are not on a macro
proc register_clock_pins {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend found $pin
    }
  }
  return $found
}

# Clock arrival at the slow corner of each register, midway between early and
# late, and the mean over all of them, as the port budgets count it.
proc slow_latencies {} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set latencies {}
  dict for {pin corners} $pins {
    dict set latencies $pin [dict get $corners slow]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  list $latencies $mean
}

# Registers that capture from an input or launch to an output. scan_en is
# left out, because it is constant in the functional mode.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ne "scan_en"} {
      lappend inputs [sta::get_port_pin $port]
    }
  }
  set found {}
  foreach end [sta::find_timing_paths -path_delay max -from $inputs -group_path_count 10000000] {
    if {[$end is_check]} {
      dict set found [[$end target_clk_path] pin] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
      dict set found $pin 1
    }
  }
  dict keys $found
}

proc report_clocks {title} {
  set over 0
  set worst 0
  set lookup 0
  foreach pin [register_clock_pins] {
    set slew [typical_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 60e-12} {
      incr over
    }
    if {[string match u_fwd_buffer/lookup_match* [get_full_name $pin]]} {
      set lookup [expr {max($lookup, $slew)}]
    }
  }
  puts "eco2: $title clock-pin slew at TT: worst [ps $worst] ps, $over pins over 60 ps, lookup_match registers [ps $lookup] ps"
  lassign [slow_latencies] latencies mean
  set worst 0
  set over 0
  foreach pin [port_registers] {
    if {![dict exists $latencies $pin]} {
      continue
    }
    set offset [expr {abs([dict get $latencies $pin] - $mean)}]
    if {$offset > $worst} {
      set worst $offset
      set name [get_full_name $pin]
    }
    if {$offset > 50e-12} {
      incr over
    }
  }
  puts "eco2: $title port-register skew at SS: [ps $worst] ps at $name (mean [ps $mean] ps), $over over 50 ps"
}

# ----------------------------------------------------------------------------
# Parasitics of the routed database
# ----------------------------------------------------------------------------
# The SPEF of the first repair is read before any name changes, because it
# refers to the nets by their old names.
foreach corner {slow fast typical} {
  read_spef -corner $corner $build_dir/eco.spef
}
report_stage "eco"
report_clocks "eco"

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# The carry registers are packed arrays in the RTL, so their synthesis names
# carry one index (carry_kind[5]), where the placed netlist has two
# (carry_kind[0][5]). The first index goes, and the synthesis netlist must
# hold every new name with the same bit count.
set netlist $build_dir/synth.v
if {[info exists ::env(ECO_NETLIST)]} {
  set netlist $::env(ECO_NETLIST)
}
set pattern {^(carry_(?:kind|lane|tag|key))\\\[\d+\\\](\\\[\d+\\\].*)$}
set renames {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName] -> base rest]} {
    lappend renames $inst $base$rest
  }
}
if {[llength $renames]} {
  set stream [open $netlist]
  set text [read $stream]
  close $stream
  set registers [dict create]
  foreach {-> name} [regexp -all -inline {\s\\(carry_(?:kind|lane|tag|key)\[\d+\]\$\S+)\s+\(} $text] {
    dict set registers $name 1
  }
  set counts [dict create]
  foreach name [dict keys $registers] {
    dict incr counts [lindex [split $name {[}] 0]
  }
  set renamed [dict create]
  foreach {inst name} $renames {
    set plain [string map {\\[ [ \\] ]} $name]
    if {![dict exists $registers $plain]} {
      error "eco2: $plain is not a register of $netlist"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "eco2: [$inst getName] can't take the name $name, which is in use"
    }
    dict incr renamed [lindex [split $plain {[}] 0]
  }
  dict for {base count} $renamed {
    if {![dict exists $counts $base] || [dict get $counts $base] != $count} {
      error "eco2: $count registers of $base in the database, [expr {[dict exists $counts $base] ? [dict get $counts $base] : 0}] in $netlist"
    }
  }
  foreach {inst name} $renames {
    $inst rename $name
  }
  set nets 0
  foreach net [$block getNets] {
    if {[regexp $pattern [$net getName] -> base rest]} {
      if {[$block findNet $base$rest] ne "NULL"} {
        error "eco2: [$net getName] can't take the name $base$rest, which is in use"
      }
      $net rename $base$rest
      incr nets
    }
  }
  puts "eco2: [expr {[llength $renames] / 2}] carry registers and $nets nets renamed ([join [dict keys $renamed]])"
} else {
  puts "eco2: carry registers already carry their packed names"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every cell is recorded first, so that only new or moved cells and cells
# resized to other pin shapes are legalised and only their nets are routed
# again (see cell_rewired in eco_route.tcl).
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set rewired [dict create]
global_route -start_incremental

# Clock leaves over the TT slew limit
set slew_target 50e-12
set leaves [dict create]
foreach pin [register_clock_pins] {
  if {[typical_slew $pin] > $slew_target} {
    set driver [driver_of $pin]
    if {$driver ne "" && [[[$driver instance] liberty_cell] is_buffer]} {
      dict set leaves [get_full_name [$driver instance]] $driver
    }
  }
}
foreach {name driver} $leaves {
  set sinks {}
  foreach pin [get_pins -of_objects [$driver net]] {
    if {[sta::pin_direction $pin] eq "input" && ![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend sinks $pin
    }
  }
  set inst [$driver instance]
  set cell [[[sta::sta_to_db_inst $inst] getMaster] getName]
  regexp {^BUFx\d+f?(_.*)$} $cell -> suffix
  foreach size {BUFx10 BUFx12f BUFx16f BUFx24} {
    set worst [tcl::mathfunc::max {*}[lmap pin $sinks { typical_slew $pin }]]
    if {$worst <= $slew_target} {
      break
    }
    if {[regexp {x(\d+)} $size -> drive] && [regexp {x(\d+)} $cell -> now] && $drive <= $now} {
      continue
    }
    replace_cell $inst $size$suffix
    puts "eco2: clock leaf $name $cell -> $size$suffix, worst sink [ps $worst] ps at TT"
    set cell $size$suffix
  }
}

# Sizing and threshold swaps only, because they keep the extracted nets valid
repair_timing -setup -repair_tns 100 -setup_margin 10 \
  -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
report_stage "after sizing"

# Port registers far from the mean clock arrival move to their leaf's own
# input net, which is the same gated clock one buffer earlier. Every change
# of connection waits until the last timing query, because the timer can
# fail on a net whose SPEF no longer matches its pins.
set skew_target 40e-12
set moves {}
lassign [slow_latencies] latencies mean
foreach pin [port_registers] {
  if {![dict exists $latencies $pin]} {
    continue
  }
  set offset [expr {[dict get $latencies $pin] - $mean}]
  if {$offset < $skew_target} {
    continue
  }
  set leaf [driver_of $pin]
  if {$leaf eq "" || ![[[$leaf instance] liberty_cell] is_buffer]} {
    puts "eco2: [get_full_name $pin] is [ps $offset] ps late, behind no buffer"
    continue
  }
  set input [lindex [get_pins -of_objects [$leaf instance] -filter "direction == input"] 0]
  set earlier [dict get [::clock_arrival::at_vertex [lindex [$input vertices] 0] rise] core_clk slow]
  if {abs($earlier - $mean) >= abs($offset)} {
    continue
  }
  lappend moves $pin $input
  puts "eco2: [get_full_name $pin] is [ps $offset] ps late, [ps [expr {$earlier - $mean}]] ps at its leaf's input"
}

# Long wires on failing paths
# A load pin that sees a very slow edge sits at the far end of a long,
# resistive net. Those far loads get their own buffer, placed among them,
# where sizing the driver can't help against the wire resistance.
set far_slew 150e-12
set split_nets [dict create]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input" || [sta::is_clock $pin]} {
      continue
    }
    if {[pin_slew $pin] > $far_slew} {
      dict set split_nets [get_full_name [$pin net]] 1
    }
  }
}
set splits {}
foreach name [dict keys $split_nets] {
  set net [get_nets $name]
  set driver ""
  set far {}
  set near 0
  foreach pin [get_pins -of_objects $net] {
    if {[sta::pin_direction $pin] eq "output"} {
      set driver $pin
    } elseif {[pin_slew $pin] > $far_slew} {
      lappend far $pin
    } else {
      incr near
    }
  }
  if {$driver eq "" || [[[sta::sta_to_db_inst [$driver instance]] getMaster] isBlock]} {
    continue
  }
  if {$near == 0} {
    puts "eco2: $name is slow at every load, left to sizing"
    continue
  }
  set x 0
  set y 0
  foreach pin $far {
    lassign [pin_center $pin] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  lappend splits $far [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  puts "eco2: $name to be split, [llength $far] far loads of [expr {[llength $far] + $near}]"
}

# Hold
# A delay buffer goes in front of each endpoint still short of the margin,
# as repair_timing -hold can leave such endpoints (RSZ-0064). Only endpoints
# with setup slack to spare take one.
set hold_margin 5e-12
# The hold endpoints are listed before any setup query, because each path
# search frees the path ends of the one before it.
set holds {}
set short {}
foreach end [sta::find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend short [$end pin] [$end slack]
}
foreach {pin slack} $short {
  if {[$pin is_top_level_port] || [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set setup [[lindex [sta::find_timing_paths -path_delay max -to [list $pin]] 0] slack]
  if {$setup < 50e-12} {
    puts "eco2: [get_full_name $pin] at [ps $slack] ps hold slack has only [ps $setup] ps setup slack"
    continue
  }
  lappend holds $pin
  puts "eco2: [get_full_name $pin] at [ps $slack] ps hold slack"
}

# Netlist changes
foreach {pin input} $moves {
  set iterm [sta::sta_to_db_pin $pin]
  set old [$iterm getNet]
  set new [[sta::sta_to_db_pin $input] getNet]
  $iterm disconnect
  $iterm connect $new
  dict set rewired [$old getName] $old
  dict set rewired [$new getName] $new
  puts "eco2: [get_full_name $pin] moved from [$old getName] to [$new getName]"
}
set split 0
foreach {far x y} $splits {
  incr split
  buffer_loads $far BUFx6f_ASAP7_75t_SL eco2_split_$split $x $y
}
set held 0
foreach pin $holds {
  incr held
  buffer_loads [list $pin] BUFx2_ASAP7_75t_R eco2_hold_$held {*}[pin_center $pin]
}
puts "eco2: [expr {[llength $moves] / 2}] clock pins moved, $split nets split, $held hold buffers"

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[cell_rewired $before $inst]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ne "FIRM"} {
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

# Nets of every new or moved cell and of every cell resized to other pin
# shapes lose their wires (a threshold-voltage swap keeps them), and so do the
# nets of cells that abut them. A neighbour's pin access is worked out again
# next to a changed cell, and its old wire can then miss every access point
# (DRT-1231).
set moved {}
foreach inst [$block getInsts] {
  if {[cell_rewired $before $inst]} {
    lappend moved $inst
  }
}
set bin [expr {5 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    dict lappend bins $bx,[expr {[$box yMin] / $bin}] $inst
  }
}
set halo_x [expr {$dbu / 2}]
set halo_y [expr {$dbu / 10}]
set nets $rewired
set neighbours [dict create]
foreach inst $moved {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $halo_x}]
  set x2 [expr {[$box xMax] + $halo_x}]
  set y1 [expr {[$box yMin] - $halo_y}]
  set y2 [expr {[$box yMax] + $halo_y}]
  for {set bx [expr {$x1 / $bin - 1}]} {$bx <= $x2 / $bin + 1} {incr bx} {
    for {set by [expr {$y1 / $bin - 1}]} {$by <= $y2 / $bin + 1} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach other [dict get $bins $bx,$by] {
        set obox [$other getBBox]
        if {[$obox xMax] >= $x1 && [$obox xMin] <= $x2 && [$obox yMax] >= $y1 && [$obox yMin] <= $y2} {
          dict set neighbours [$other getName] $other
        }
      }
    }
  }
}
foreach inst [concat $moved [dict values $neighbours]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco2: [llength $changed] new or resized cells, [llength $moved] changed or moved, [dict size $neighbours] neighbours, [dict size $nets] nets to route again"

global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_eco2_incremental.rpt

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The whole partition is routed again (see route_in_full in eco_route.tcl).
# Routing only the nets above again leaves the router with violations it
# does not clear once a pin without access point has stopped it.
route_in_full eco2
check_antennas -report_file $build_dir/reports/eco2_antennas.log
save_stage eco2

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco2.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $build_dir/eco2.spef
}
report_stage "after repair, extracted"
report_clocks "after repair, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $build_dir/reports/eco2_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $build_dir/reports/eco2_hold.rpt

# ============================================================================
# cts.tcl : engine clock trees, timing repair and legalisation
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]
source $project_root/flow/engine/clocks.tcl

set macros {fakeregfile_128x64}
set sdc    $project_root/flow/engine/engine_func.sdc

source $platform_dir/liberty_suppressions.tcl
read_kit_libraries $macros
read_liberty -corner slow $::env(PARTITION_LIB_SLOW)
read_liberty -corner fast $::env(PARTITION_LIB_FAST)
read_db $build_dir/placed.odb
source $platform_dir/setRC.tcl
read_flow_sdc $sdc
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build_dir/reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach {90 90}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc pin_centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port behind a net, through buffers only, or "" behind a gate.
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own and balances them by
# the max_clock_tree_path of their views. The regfiles have no such path and
# would be clocked well ahead of the flops, so their clock pins are taken off
# for the build and joined to the nearest register leaf of their own clock
# after it. The partitions are taken off too and get a feed of their own,
# balanced against the midpoint of their clock tree paths (clocks.tcl).
set partition_pins {}
set regfile_pins   {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "rse_partition"} {
    set pin       [$inst findITerm clk]
    set core_port [clock_root [$pin getNet]]
    if {$core_port eq ""} {
      error "cts: [$inst getName]/clk is not on a free clock"
    }
    lappend partition_pins $pin
    $pin disconnect
  } elseif {$master eq "fakeregfile_128x64"} {
    foreach name {rclk wclk} {
      set pin  [$inst findITerm $name]
      set root [clock_root [$pin getNet]]
      if {$root eq ""} {
        error "cts: [$inst getName]/$name is not on a free clock"
      }
      lappend regfile_pins [list $pin $root]
      $pin disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Clock gates split by location
# ----------------------------------------------------------------------------
# A window entry's 174 registers are placed along up to 350 um of channel,
# and the tree below its one clock gate then took 400 to 550 ps at the slow
# corner, with 528 ps of skew over the core_clk registers. Each gate is
# copied once for every 40 um square that holds its registers, so that every
# copy drives a local group. The copies share the gate's enable and test
# enable, so the gating is unchanged.
set gate_bin   [expr {40 * $dbu}]
set gate_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups "[expr {$x / $gate_bin}],[expr {$y / $gate_bin}]" $iterm
  }
  set sizes {}
  dict for {key members} $groups {
    lappend sizes [list [llength $members] $key]
  }
  set index 0
  foreach item [lsort -integer -decreasing -index 0 $sizes] {
    set members [dict get $groups [lindex $item 1]]
    if {$index == 0} {
      set target $inst
    } else {
      set target [odb::dbInst_create $block $master "[$inst getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_split$index"]
      $net setSigType CLOCK
      [$target findITerm GCLK] connect $net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_count
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $target setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $target setPlacementStatus PLACED
    incr index
  }
}
global_connect
detailed_placement -max_displacement $reach
puts "cts: $gate_count clock gate copies"

# The enables now reach several copies across the channel, so they are
# buffered before the tree is timed.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $reach

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The platform's clock wire estimate is for M2 (51 ohm/um). The trees are
# routed mostly on M5, so they are estimated there. The trees get no
# double-spaced rule, because the 12 um channels have no room for it and the
# global router dropped the rule on the congested clock nets anyway.
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# Regfiles onto the register tree
# ----------------------------------------------------------------------------
# Only leaves of a free tree qualify, because a leaf behind a clock gate
# stops whenever its enable is low.
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net    [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set root [clock_root $net]
      if {$root ne ""} {
        dict lappend leaves $root [list {*}[pin_centre $output] $net]
      }
      break
    }
  }
}

foreach item $regfile_pins {
  lassign $item pin root
  if {![dict exists $leaves $root]} {
    error "cts: no free register leaf on $root"
  }
  lassign [pin_centre $pin] px py
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf lx ly net
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its driver" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] [$best getName] [microns $best_distance]]
}

# ----------------------------------------------------------------------------
# Partition feed
# ----------------------------------------------------------------------------
# The four clk pins face the centre channel. One buffer at their centre,
# driven from the port, feeds all four.
set db     [ord::get_db]
set core   [$block getCoreArea]
set feed_x 0
set feed_y 0
foreach pin $partition_pins {
  lassign [pin_centre $pin] x y
  set feed_x [expr {$feed_x + $x / [llength $partition_pins]}]
  set feed_y [expr {$feed_y + $y / [llength $partition_pins]}]
}
set feed     [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] partition_clk_feed]
set feed_net [odb::dbNet_create $block partition_clk]
$feed_net setSigType CLOCK
$feed setLocation [expr {int($feed_x)}] [expr {int($feed_y)}]
$feed setPlacementStatus PLACED
[$feed findITerm A] connect [[$block findBTerm $core_port] getNet]
[$feed findITerm Y] connect $feed_net
foreach pin $partition_pins {
  $pin connect $feed_net
}
global_connect

# ----------------------------------------------------------------------------
# Partitions against the register tree
# ----------------------------------------------------------------------------
# Buffers go in ahead of the earlier branch, either the register tree's root
# or the partition feed, until the partitions' registers (pin arrival plus
# their insertion) and the mean core_clk register are within 10 ps at the
# slow corner. A BUFx2 adds about 17 ps there, so each round adds one for
# every 25 ps of the gap. Each round is legalised and its parasitics
# estimated before the measure, because the new nets have none until then
# and a stack of unlegalised buffers reads about 50 ps short.
set delay_cell BUFx2_ASAP7_75t_L
require_built_partition_views [list $::env(PARTITION_LIB_SLOW) $::env(PARTITION_LIB_FAST)]
set insertion  [partition_insertion $::env(PARTITION_LIB_SLOW)]

# Read after mean_clock_arrival, which brings the arrivals up to date.
proc partition_arrival {pins insertion} {
  set sum 0.0
  foreach pin $pins {
    set name    "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    set sum     [expr {$sum + [sta::time_sta_ui [dict get $arrival core_clk slow]]}]
  }
  expr {$sum / [llength $pins] + $insertion}
}

# Each branch is entered at the input pins that a new buffer will drive.
proc pin_names {iterms} {
  lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}
}

proc round_count {gap} {
  expr {max(1, int(abs($gap) / 25.0))}
}

set register_entry {}
foreach iterm [[[$block findBTerm $core_port] getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $feed} {
    lappend register_entry $iterm
  }
}
set partition_entry [list [$feed findITerm A]]

lassign [pin_centre [$block findBTerm $core_port]] port_x port_y
set port_x [expr {max($port_x, [$core xMin] + 2 * $dbu)}]
set added  0
for {set round 0} {$round < 20} {incr round} {
  detailed_placement -max_displacement $reach
  estimate_parasitics -placement
  set registers [mean_clock_arrival core_clk slow]
  set gap       [expr {[partition_arrival $partition_pins $insertion] - $registers}]
  if {abs($gap) <= 10.0} {
    break
  }
  set entry [expr {$gap > 0 ? "register_entry" : "partition_entry"}]
  for {set count [round_count $gap]} {$count > 0} {incr count -1} {
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [pin_names [set $entry]]] \
      -location [list [microns $port_x] [microns $port_y]] -buffer_name core_clk_delay]
    set $entry [list [[sta::sta_to_db_inst $buffer] findITerm A]]
    incr added
  }
}
puts [format "cts: %d delay buffers, partition registers minus core_clk %.1f ps" $added $gap]

# ----------------------------------------------------------------------------
# core_clk against axi_clk
# ----------------------------------------------------------------------------
# The AXI tree of about 150 flops comes out far shorter than the core
# tree. Buffers go in at the earlier clock's port until the mean register
# arrivals at the slow corner are within 10 ps, because crossings between the
# two clocks are timed as synchronous.
set added 0
for {set round 0} {$round < 20} {incr round} {
  detailed_placement -max_displacement $reach
  estimate_parasitics -placement
  set gap [expr {[mean_clock_arrival core_clk slow] - [mean_clock_arrival axi_clk slow]}]
  if {abs($gap) <= 10.0} {
    break
  }
  set bterm [$block findBTerm [expr {$gap > 0 ? "axi_clk" : $core_port}]]
  lassign [pin_centre $bterm] x y
  set x [expr {max($x, [$core xMin] + 2 * $dbu)}]
  for {set count [round_count $gap]} {$count > 0} {incr count -1} {
    insert_buffer -buffer_cell $delay_cell -net [[$bterm getNet] getName] \
      -location [list [microns $x] [microns $y]] -buffer_name [$bterm getName]_delay
    incr added
  }
}
puts [format "cts: %d delay buffers, core_clk minus axi_clk %.1f ps" $added $gap]

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# With the trees in place the SDC sets the port delays against the registers'
# mean clock arrival, so it is read again.
set ::clock_tree_built 1
read_flow_sdc $sdc
estimate_parasitics -placement

# report_clock_skew is run here only. Run again after the legalisation
# below, it failed an assertion in the timer and ended the session.
puts "cts: before repair"
report_clock_balance "after the tree"
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Both corners are loaded. Hold is repaired 10 ps beyond the SDC, as in the
# partition. The legaliser keeps the reach that placement needed.
# Setup repair takes the worst endpoints only and hold repair may add at
# most 2% of the instances as buffers, because a full repair ran for over an
# hour on the skew of this tree and its buffers would crowd the channels.
save_stage cts_tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -skip_gate_cloning
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2} message]} {
  puts "cts: hold repair stopped at its buffer limit ($message)"
}
detailed_placement -max_displacement $reach
check_placement -verbose
save_stage cts

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
puts "cts: [llength [$block getInsts]] instances"
report_design_area
report_clock_balance "repaired"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full_clock_expanded > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -format full_clock_expanded > $build_dir/reports/cts_hold.rpt

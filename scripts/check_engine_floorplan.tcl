# ============================================================================
# check_engine_floorplan.tcl : engine floorplan and scan targets on a database
# ============================================================================
# Sourced by check_floorplan.tcl with the engine's database open.

puts [format "checking %s, engine die %.2f x %.2f um" $odb_path \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Partitions 0 and 1 form the north row in R0, 2 and 3 the south row in MX.
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rse_partition" && [$inst isPlaced]} {
    dict set partitions [$inst getName] [$inst getBBox]
  }
}
set partition_names {u_partition0 u_partition1 u_partition2 u_partition3}
set found [expr {[lsort [dict keys $partitions]] eq $partition_names}]

if {!$found} {
  fail "found partitions {[lsort [dict keys $partitions]]}, expected $partition_names"
  fail "channels, insert queue and keep-outs not measured without the four partitions"
} else {
  set misoriented 0
  foreach {name orientation} {u_partition0 R0 u_partition1 R0 u_partition2 MX u_partition3 MX} {
    set actual [[$block findInst $name] getOrient]
    if {$actual ne $orientation} {
      incr misoriented
      fail "$name in $actual, $orientation expected"
    }
  }
  lassign [lmap name $partition_names {dict get $partitions $name}] north_west north_east south_west south_east
  if {[$north_west yMin] != [$north_east yMin] || [$south_west yMin] != [$south_east yMin]
      || [$north_west xMin] != [$south_west xMin] || [$north_east xMin] != [$south_east xMin]
      || [$north_west yMin] < [$south_west yMax] || [$north_west xMax] > [$north_east xMin]} {
    fail "partitions not in two rows of two, u_partition0 north-west to u_partition3 south-east"
  } elseif {!$misoriented} {
    pass "u_partition0 and u_partition1 north in R0, u_partition2 and u_partition3 south in MX"
  }

  # --------------------------------------------------------------------------
  # Channels
  # --------------------------------------------------------------------------
  # Each row has a west, centre and east channel, and each column a south,
  # centre and north channel, measured between the partitions and the core.
  set core          [$block getCoreArea]
  set channel_limit [expr {12.0 * $dbu}]
  set channels [list \
    "west channel, north row"                [expr {[$north_west xMin] - [$core xMin]}] \
    "vertical centre channel, north row"     [expr {[$north_east xMin] - [$north_west xMax]}] \
    "east channel, north row"                [expr {[$core xMax] - [$north_east xMax]}] \
    "west channel, south row"                [expr {[$south_west xMin] - [$core xMin]}] \
    "vertical centre channel, south row"     [expr {[$south_east xMin] - [$south_west xMax]}] \
    "east channel, south row"                [expr {[$core xMax] - [$south_east xMax]}] \
    "south channel, west column"             [expr {[$south_west yMin] - [$core yMin]}] \
    "horizontal centre channel, west column" [expr {[$north_west yMin] - [$south_west yMax]}] \
    "north channel, west column"             [expr {[$core yMax] - [$north_west yMax]}] \
    "south channel, east column"             [expr {[$south_east yMin] - [$core yMin]}] \
    "horizontal centre channel, east column" [expr {[$north_east yMin] - [$south_east yMax]}] \
    "north channel, east column"             [expr {[$core yMax] - [$north_east yMax]}]]
  set too_wide 0
  foreach {channel width} $channels {
    if {$width < 0 || $width > $channel_limit} {
      incr too_wide
      fail [format "%s %.3f um wide, limit 12 um" $channel [expr {double($width) / $dbu}]]
    }
  }
  set narrowest [tcl::mathfunc::min {*}[dict values $channels]]
  set widest    [tcl::mathfunc::max {*}[dict values $channels]]
  if {!$too_wide} {
    pass [format "12 channels %.3f to %.3f um wide" [expr {double($narrowest) / $dbu}] [expr {double($widest) / $dbu}]]
  }

  # --------------------------------------------------------------------------
  # Insert queue
  # --------------------------------------------------------------------------
  # The north arm of the vertical channel runs between the north partitions
  # from their south edge to the top of the core.
  set arm_left   [$north_west xMax]
  set arm_right  [$north_east xMin]
  set arm_bottom [expr {min([$north_west yMin], [$north_east yMin])}]
  set arm_top    [$core yMax]
  set regfiles   0
  set outside    0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    incr regfiles
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < $arm_left || [$box xMax] > $arm_right
        || [$box yMin] < $arm_bottom || [$box yMax] > $arm_top} {
      incr outside
      fail [format "%s at %.3f %.3f outside the vertical channel's north arm" [$inst getName] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    }
  }
  if {$regfiles != 3} {
    fail "$regfiles fakeregfile_128x64 macros, 3 expected"
  } elseif {!$outside} {
    pass "3 fakeregfile_128x64 macros in the vertical channel's north arm"
  }
}

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
set macros 0
set turned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      incr turned
      fail "[$inst getName] in [$inst getOrient]"
    }
  }
}
if {$macros == 0} {
  fail "no macros found"
} elseif {!$turned} {
  pass "$macros macros in R0, MX, MY or R180"
}

# ----------------------------------------------------------------------------
# Monitor keep-outs
# ----------------------------------------------------------------------------
# The box of each partition, 15 x 15 um, is centred a third of the
# partition's width in from its west edge and at half its height. R0 and MX
# both leave it there in die coordinates. The engine obstructs M7 over it
# and may put nothing of its own there on M1 to M7; M8 and M9 straps may
# cross it.
set keepouts {}
if {$found} {
  foreach name $partition_names {
    set box      [dict get $partitions $name]
    set centre_x [expr {[$box xMin] + [$box getDX] / 3.0}]
    set centre_y [expr {[$box yMin] + [$box getDY] / 2.0}]
    lappend keepouts $name [list \
      [expr {round($centre_x - 7.5 * $dbu)}] [expr {round($centre_y - 7.5 * $dbu)}] \
      [expr {round($centre_x + 7.5 * $dbu)}] [expr {round($centre_y + 7.5 * $dbu)}]]
  }
}

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# One pass over the engine's cells and metal, counted against every box
set cells  [dict create]
set supply [dict create]
set wires  [dict create]
foreach {name keepout} $keepouts {
  dict set cells  $name {}
  dict set supply $name 0
  dict set wires  $name 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rse_partition" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach {name keepout} $keepouts {
    if {[overlaps $box {*}$keepout]} {
      dict lappend cells $name [$inst getName]
    }
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      foreach {name keepout} $keepouts {
        if {![overlaps $box {*}$keepout]} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set lowest [lindex [via_metals $via] 0]
        } else {
          set lowest [layer_number [[$box getTechLayer] getName]]
        }
        if {$lowest <= 7} {
          dict incr supply $name
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    foreach {name keepout} $keepouts {
      if {[lindex $shape 3] <= 7 && [overlaps [lindex $shape 0] {*}$keepout]} {
        dict incr wires $name
      }
    }
  }
}

foreach {name keepout} $keepouts {
  lassign $keepout left bottom right top
  set where [format "keep-out of %s at %.3f %.3f" $name [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]

  set obstructed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7" && [$box xMin] <= $left && [$box xMax] >= $right
        && [$box yMin] <= $bottom && [$box yMax] >= $top} {
      set obstructed 1
    }
  }

  set intruders [dict get $cells $name]
  set straps    [dict get $supply $name]
  set shapes    [dict get $wires $name]

  if {!$obstructed} {
    fail "no M7 routing obstruction covers the $where"
  }
  if {[llength $intruders]} {
    fail "$where holds [llength $intruders] engine instances, first [lindex $intruders 0]"
  }
  if {$straps} {
    fail "$where holds $straps supply shapes on M1 to M7"
  }
  if {$shapes} {
    fail "$where holds $shapes signal wire shapes on M1 to M7"
  }
  if {$obstructed && ![llength $intruders] && !$straps && !$shapes} {
    pass "$where obstructed on M7, no engine cell, strap or wire on M1 to M7 ($routed routed nets)"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set sides {
  north {desc*}
  south {res*}
  east  {evt_*}
  west  {s_axi_* clk axi_clk rst_n axi_rst_n tick_count* scan_*}
}
set signal_pins 0
set misplaced   {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set side ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name belongs to no edge"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    lappend misplaced "$name not placed"
  }
  foreach box $boxes {
    set edge [expr {[$box yMax] == [$die yMax] ? "north"
                  : [$box yMin] == [$die yMin] ? "south"
                  : [$box xMax] == [$die xMax] ? "east"
                  : [$box xMin] == [$die xMin] ? "west" : "no"}]
    if {$edge ne $side} {
      lappend misplaced "$name on the $edge edge, $side expected"
    }
  }
}
if {$signal_pins == 0} {
  fail "no signal pins found"
} elseif {[llength $misplaced]} {
  fail "[llength $misplaced] pins off their edge, first [lindex $misplaced 0]"
} else {
  pass "$signal_pins signal pins: desc north, res south, evt east, AXI, clocks, resets, tick and scan west"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals route on M1 to M7, and M8 and M9 carry the supply alone. Route
# guides stand in for the wires of a globally routed database.
set high_wires  {}
set high_guides {}
set guides      0
foreach net [$block getNets] {
  set supply_net [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {!$supply_net && ![$box isVia] && [layer_number [[$box getTechLayer] getName]] >= 8} {
        lappend high_wires [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      if {!$supply_net && [lindex $shape 4] >= 8} {
        lappend high_wires [$net getName]
      }
    }
  }
  foreach guide [$net getGuides] {
    incr guides
    if {!$supply_net && [layer_number [[$guide getLayer] getName]] >= 8} {
      lappend high_guides [$net getName]
    }
  }
}
if {[llength $high_wires]} {
  set high_wires [lsort -unique $high_wires]
  fail "[llength $high_wires] signal nets with metal on M8 or M9, first [lindex $high_wires 0]"
} else {
  pass "signal wires on M1 to M7, M8 and M9 supply only ($routed routed nets)"
}
if {[llength $high_guides]} {
  set high_guides [lsort -unique $high_guides]
  fail "[llength $high_guides] signal nets with route guides on M8 or M9, first [lindex $high_guides 0]"
} else {
  pass "route guides on M1 to M7 ($guides guides)"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chains 0 to 3 hold the engine's own flops. Partition p brings its four
# chains out on scan_in[4p+7:4p+4] and scan_out[4p+7:4p+4].
set scan_flops 0
set stitched   0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}

if {$stitched == 0} {
  fail "no stitched scan flop among $scan_flops in the engine"
} else {
  set on_chains 0
  for {set k 0} {$k < 4} {incr k} {
    lassign [trace_chain $block $k] length ended broken entered
    if {!$ended} {
      fail "scan chain $k from scan_in\[$k\] does not reach scan_out\[$k\] ($length flops traced) $broken"
    } elseif {[llength $entered]} {
      fail "scan chain $k enters [lindex $entered 0]"
    } else {
      pass "scan chain $k holds $length flops"
    }
    incr on_chains $length
  }

  for {set p 0} {$p < 4} {incr p} {
    set good 0
    for {set j 0} {$j < 4} {incr j} {
      set k [expr {4 * $p + 4 + $j}]
      lassign [trace_chain $block $k] length ended broken entered
      if {!$ended} {
        fail "scan chain $k from scan_in\[$k\] does not reach scan_out\[$k\] ($length flops traced) $broken"
      } elseif {$entered ne [list "u_partition$p/scan_in\[$j\]"]} {
        fail "scan chain $k passes through {$entered}, u_partition$p/scan_in\[$j\] expected"
      } else {
        incr good
      }
      incr on_chains $length
    }
    if {$good == 4} {
      pass [format "u_partition%d chains on scan_in\[%d:%d\] to scan_out\[%d:%d\]" \
        $p [expr {4 * $p + 7}] [expr {4 * $p + 4}] [expr {4 * $p + 7}] [expr {4 * $p + 4}]]
    }
  }

  if {$on_chains != $scan_flops} {
    fail "$on_chains of $scan_flops engine scan flops on the chains"
  } else {
    pass "every one of $scan_flops engine scan flops on a chain"
  }
}

verdict

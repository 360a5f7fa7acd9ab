# ============================================================================
# check_floorplan.tcl : floorplan and scan targets of either level
# ============================================================================
# Usage: CHECK_ODB=build/partition/placed.odb openroad -no_init -exit scripts/check_floorplan.tcl
# The floorplan database beside it gives the utilisation at floorplan.
# CHECK_DEF takes a DEF on the kit's technology LEF in place of a database.
# A design whose top is rse_engine is held to the engine's targets by
# check_engine_floorplan.tcl instead.

if {[info exists ::env(CHECK_DEF)]} {
  set odb_path $::env(CHECK_DEF)
} else {
  set odb_path $::env(CHECK_ODB)
}
set floorplan_path [file join [file dirname $odb_path] floorplan.odb]
set failures       0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc overlaps {box left bottom right top} {
  expr {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top}
}

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 0
  }
  return $number
}

# The lowest and highest metal of a via
proc via_metals {via} {
  list [layer_number [[$via getBottomLayer] getName]] [layer_number [[$via getTopLayer] getName]]
}

# The shapes of a routed net as {box layer is_via lowest_metal highest_metal}
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape  [$piece cget -shape]
      set layer  [[$piece cget -layer] getName]
      set metals [list [layer_number $layer] [layer_number $layer]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set metals [via_metals $via]
      }
      lappend shapes [list [$shape getBox] $layer [$shape isVia] {*}$metals]
    }
  }
  return $shapes
}

# Follow scan_in[k] through SI and QN to scan_out[k]. Repair may have put
# buffers on any of these nets, so each step searches the buffer tree below a
# net for the scan inputs, block scan pins and ports that it reaches.
proc reached {net} {
  set scan_inputs  {}
  set block_inputs {}
  set ports        {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_inputs $inst
    } elseif {[[$inst getMaster] isBlock] && [string match {scan_in\[*} [[$iterm getMTerm] getName]]} {
      lappend block_inputs $iterm
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lassign [reached $below] more_inputs more_ports more_blocks
        lappend scan_inputs {*}$more_inputs
        lappend ports {*}$more_ports
        lappend block_inputs {*}$more_blocks
      }
    }
  }
  list $scan_inputs $ports $block_inputs
}

# A chain that enters a hardened block's scan_in[j] goes on from its
# scan_out[j]. Gives {flops ended fault block_pins_entered}.
proc trace_chain {block k} {
  set length  0
  set ended   0
  set broken  ""
  set entered {}
  set limit   [llength [$block getInsts]]
  set port    [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL"} {
    return [list 0 0 "no port scan_in\[$k\]" {}]
  }
  set net [$port getNet]
  while {$net ne "NULL"} {
    lassign [reached $net] scan_inputs ports block_inputs
    if {"scan_out\[$k\]" in $ports} {
      set ended 1
    }
    set next [concat $scan_inputs $block_inputs]
    if {[llength $next] > 1} {
      set broken "a QN that feeds [llength $next] scan inputs"
    }
    if {$ended || [llength $next] != 1} {
      break
    }
    if {[llength $scan_inputs]} {
      incr length
      set net [[[lindex $scan_inputs 0] findITerm QN] getNet]
    } else {
      set pin  [lindex $block_inputs 0]
      set name [[$pin getMTerm] getName]
      lappend entered "[[$pin getInst] getName]/$name"
      set out [[$pin getInst] findITerm [string map {scan_in scan_out} $name]]
      set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    }
    if {$length + [llength $entered] > $limit} {
      set broken "a loop"
      break
    }
  }
  if {$broken ne ""} {
    set ended 0
  }
  list $length $ended $broken $entered
}

proc verdict {} {
  global failures
  if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures)"
    exit 1
  }
  puts "FLOORPLAN CHECK PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Database under check
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_DEF)]} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_def $odb_path
} else {
  read_db $odb_path
}
set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

if {[$block getName] eq "rse_engine"} {
  source [file join [file dirname [info script]] check_engine_floorplan.tcl]
}

# ----------------------------------------------------------------------------
# Utilisation at floorplan
# ----------------------------------------------------------------------------
# Standard cells and SRAMs over the core, taps and end caps aside.
if {![file exists $floorplan_path]} {
  fail "no floorplan database at $floorplan_path"
} else {
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_path
  set floorplan [[$floorplan_db getChip] getBlock]
  set used      0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$floorplan getCoreArea]
  set utilisation [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  if {abs($utilisation - 53.0) > 1.5} {
    fail [format "utilisation at floorplan %.1f%%, target 53%% +- 1.5" $utilisation]
  } else {
    pass [format "utilisation at floorplan %.1f%%" $utilisation]
  }
}

puts [format "checking %s, die %.2f x %.2f um" $odb_path \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------
# 15 x 15 um centred a third of the die width from the west edge, at half its
# height. Nothing but the obstructions may touch it below M8.
set half   [expr {round(7.5 * $dbu)}]
set centre_x [expr {[$die xMin] + round([$die dx] / 3.0)}]
set centre_y [expr {[$die yMin] + round([$die dy] / 2.0)}]
set left   [expr {$centre_x - $half}]
set right  [expr {$centre_x + $half}]
set bottom [expr {$centre_y - $half}]
set top    [expr {$centre_y + $half}]

set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $left $bottom $right $top]} {
    lappend intruders [$inst getName]
  }
}
if {[llength $intruders]} {
  fail "keep-out holds [llength $intruders] instances, first [lindex $intruders 0]"
} else {
  pass "keep-out holds no cell, tap or filler"
}

set straps 0
set wires  0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $left $bottom $right $top]} {
        if {[$box isVia] || [layer_number [[$box getTechLayer] getName]] < 8} {
          incr straps
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes $wire] {
    if {[overlaps [lindex $shape 0] $left $bottom $right $top]} {
      incr wires
    }
  }
}
if {$straps} {
  fail "keep-out holds $straps supply shapes"
} else {
  pass "keep-out holds no strap, rail or via"
}
if {$wires} {
  fail "keep-out holds $wires signal wire shapes"
} else {
  pass "keep-out holds no signal wire"
}

set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
    set blocked 1
  }
}
if {!$blocked} {
  fail "no placement blockage covers the keep-out"
} else {
  pass "placement blockage covers the keep-out"
}

set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {$layer ni $obstructed} {
    fail "no routing obstruction on $layer covers the keep-out"
  }
}
if {[llength [lsort -unique $obstructed]] >= 6} {
  pass "routing obstructions cover the keep-out on M1 to M6"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Signal pins on the south edge in one block about the middle, on M5; supply
# pins on M6.
set pin_left  [$die xMax]
set pin_right [$die xMin]
set misplaced {}
foreach bterm [$block getBTerms] {
  set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$signal && ([$box yMin] != [$die yMin] || $layer ne "M5")} {
        lappend misplaced "[$bterm getName] on $layer at y [expr {double([$box yMin]) / $dbu}]"
      } elseif {$signal} {
        set pin_left  [expr {min($pin_left, [$box xMin])}]
        set pin_right [expr {max($pin_right, [$box xMax])}]
      } elseif {$layer ne "M6"} {
        lappend misplaced "[$bterm getName] on $layer"
      }
    }
    if {[$bpin getBoxes] eq ""} {
      lappend misplaced "[$bterm getName] not placed"
    }
  }
}
if {[llength $misplaced]} {
  fail "[llength $misplaced] pins off the south edge or layer, first [lindex $misplaced 0]"
} else {
  pass "signal pins on the south edge on M5, supply pins on M6"
}
set offset [expr {abs(($pin_left + $pin_right) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $dbu}]
if {$offset > 5.0} {
  fail [format "pin block centred %.1f um off the middle of the south edge" $offset]
} else {
  pass [format "pin block %.1f to %.1f um" [expr {double($pin_left) / $dbu}] [expr {double($pin_right) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      fail "[$inst getName] in [$inst getOrient]"
    }
  }
}
if {$macros != 12} {
  fail "$macros SRAM macros, 12 expected"
} else {
  pass "12 SRAM macros, orientations R0, MX, MY or R180"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [layer_number [[$box getTechLayer] getName]] > 6} {
        lappend high [$net getName]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [wire_shapes $wire] {
      lassign $shape box layer via
      if {!$via && [layer_number $layer] > 6} {
        lappend high [$net getName]
      }
    }
  }
}
if {[llength $high]} {
  fail "[llength [lsort -unique $high]] nets above M6, first [lindex $high 0]"
} else {
  pass "wires and straps on M1 to M6"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set scan_flops 0
set stitched   0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      incr stitched
    }
  }
}

if {$scan_flops == 0} {
  puts "note scan flops not swapped in yet, chains not judged"
} elseif {$stitched == 0} {
  puts "note $scan_flops scan flops, chains not stitched yet"
} else {
  set on_chains 0
  for {set k 0} {$k < 4} {incr k} {
    lassign [trace_chain $block $k] length ended broken
    if {!$ended} {
      fail "scan chain $k from scan_in\[$k\] does not reach scan_out\[$k\] ($length flops traced) $broken"
    } else {
      pass "scan chain $k holds $length flops"
    }
    incr on_chains $length
  }
  if {$on_chains != $scan_flops} {
    fail "$on_chains of $scan_flops scan flops on the four chains"
  } else {
    pass "every one of $scan_flops scan flops on a chain"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
verdict

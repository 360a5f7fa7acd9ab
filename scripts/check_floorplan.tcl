# ============================================================================
# check_floorplan.tcl : partition floorplan and scan targets on a database
# ============================================================================
# Usage: CHECK_ODB=build/partition/placed.odb openroad -no_init -exit scripts/check_floorplan.tcl
# The floorplan database beside it gives the utilisation at floorplan.
# CHECK_DEF takes a DEF on the kit's technology LEF in place of a database.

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

# The shapes of a routed net as {box layer is_via}
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      lappend shapes [list [$shape getBox] [[$piece cget -layer] getName] [$shape isVia]]
    }
  }
  return $shapes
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
# Follow scan_in[k] through SI and QN to scan_out[k]. Repair may have put
# buffers on any of these nets, so each step searches the buffer tree below a
# net for the scan inputs and ports that it reaches.
proc reached {net} {
  set scan_inputs {}
  set ports {}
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
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set below [[$inst findITerm Y] getNet]
      if {$below ne "NULL"} {
        lassign [reached $below] more_inputs more_ports
        lappend scan_inputs {*}$more_inputs
        lappend ports {*}$more_ports
      }
    }
  }
  list $scan_inputs $ports
}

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
    set net    [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set ended  0
    set broken ""
    while {$net ne "NULL"} {
      lassign [reached $net] scan_inputs ports
      if {"scan_out\[$k\]" in $ports} {
        set ended 1
      }
      if {[llength $scan_inputs] > 1} {
        set broken "a QN that feeds [llength $scan_inputs] scan inputs"
      }
      if {$ended || [llength $scan_inputs] != 1} {
        break
      }
      incr length
      if {$length > [llength [$block getInsts]]} {
        set broken "a loop"
        break
      }
      set net [[[lindex $scan_inputs 0] findITerm QN] getNet]
    }
    if {$broken ne ""} {
      set ended 0
    }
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
if {$failures} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0

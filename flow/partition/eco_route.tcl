# ============================================================================
# eco_route.tcl : detailed route of the partition's ECO rounds
# ============================================================================
# Sourced by eco.tcl, eco2.tcl, eco4.tcl, eco5.tcl and eco6.tcl.

# Violations of a router report, as a list of {nets {x0 y0 x1 y1}} in
# database units. A report line that is neither a violation type, a source
# list nor a box stops the round.
proc route_violations {report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set found {}
  set nets {}
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:} $line]} {
      foreach token [regexp -all -inline {net:\S+} $line] {
        lappend nets [string range $token 4 end]
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} \
                 $line -> x0 y0 x1 y1]} {
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] {
        lappend box [expr {round($value * $dbu)}]
      }
      lappend found [list $nets $box]
    } elseif {[string trim $line] ne ""} {
      close $stream
      error "eco_route: line not read in $report: $line"
    }
  }
  close $stream
  return $found
}

# A net by the name that a router report gives it, with or without the
# escapes of its brackets
proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}

# Whether two cell masters have the same size, pin shapes and obstructions
# on the routing and cut layers, as the threshold-voltage variants of one
# cell do (their LEF views differ only in the implant layers). A cell
# swapped to such a master keeps its wires.
proc same_pin_shapes {master other} {
  if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
    return 0
  }
  set shapes {}
  foreach cell [list $master $other] {
    set pins {}
    foreach mterm [$cell getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] \
                           [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list [$mterm getName] [lsort $boxes]]
    }
    set boxes {}
    foreach box [$cell getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
        lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list {} [lsort $boxes]]
    lappend shapes [lsort -index 0 $pins]
  }
  return [expr {[lindex $shapes 0] eq [lindex $shapes 1]}]
}

# Whether a cell recorded before a repair as {master x y} is new, moved or
# swapped to a master of other pin shapes, so that its nets must be routed
# again
proc cell_rewired {before inst} {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 1
  }
  lassign [dict get $before $name] master x y
  if {[list $x $y] ne [$inst getLocation]} {
    return 1
  }
  set now [$inst getMaster]
  if {$master eq [$now getName]} {
    return 0
  }
  set old [[ord::get_db] findMaster $master]
  if {$old eq "NULL"} {
    error "eco_route: no master $master"
  }
  return [expr {![same_pin_shapes $old $now]}]
}

# Standard cells that are not fixed and lie within margin (database units)
# of a box
proc cells_near {box margin} {
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 - $margin}]
  set y0 [expr {$y0 - $margin}]
  set x1 [expr {$x1 + $margin}]
  set y1 [expr {$y1 + $margin}]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}
        || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

# Removes the wires of the named nets and of every signal net of the given
# cells, and returns how many were removed.
proc clear_wires {net_names cells} {
  set block [ord::get_db_block]
  set nets {}
  foreach name $net_names {
    set net [find_net $name]
    if {$net eq "NULL"} {
      error "eco_route: no net $name"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set cleared 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Moves one cell by legalisation with two sites of padding on each side,
# with every other cell held, and tells whether it moved.
proc move_cell {target} {
  if {[$target getPlacementStatus] ne "PLACED" || [[$target getMaster] getType] ne "CORE"} {
    return 0
  }
  set block [ord::get_db_block]
  set name  [$target getName]
  set held  {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ne $name} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set location [$target getLocation]
  dpl::set_padding_inst $target 2 2
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return [expr {[$target getLocation] ne $location}]
}

# Detailed route of a round. A pin left without access point stops the
# router. Its cell is moved two sites clear of its neighbours, the nets of
# the cells within 1 um of it lose their wires and the router runs again,
# at most four times. The router is stopped after 30 iterations, since a
# last violation can hold it in stubborn-tile passes for hours.
#
# A stopped router leaves its partial wires in the database, and the next
# run counts their violations but does not route those nets again. The nets
# of every violation left therefore lose their wires and are routed again,
# and on the second retry so do those of the cells within 1 um of it.
proc eco_detailed_route {tag} {
  global build_dir
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set report $build_dir/reports/${tag}_drc.rpt
  for {set retry 0} {1} {incr retry} {
    for {set attempt 1} {1} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {
        detailed_route \
          -output_drc $report \
          -droute_end_iter 30 \
          -verbose 1
      } message]
      set log [utl::teeStringEnd]
      if {!$failed} {
        break
      }
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
      if {$attempt == 4 || ![llength $pins]} {
        error $message
      }
      foreach {-> name} $pins {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL"} {
          error "$tag: no pin $name"
        }
        set inst [$iterm getInst]
        set cell [$inst getBBox]
        set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
        set cells [cells_near $box $dbu]
        set moved [move_cell $inst]
        set cleared [clear_wires {} [lsort -unique [concat $cells [list $inst]]]]
        if {$cleared == 0} {
          error "$tag: no wire to remove near $name"
        }
        puts "$tag: [expr {$moved ? "cell moved, " : ""}]$cleared nets near $name lose their wires"
      }
    }
    set violations [route_violations $report]
    puts "$tag: [llength $violations] violations after the detailed route"
    if {![llength $violations] || $retry == 2} {
      break
    }
    set cleared 0
    foreach violation $violations {
      lassign $violation nets box
      set cells [expr {$retry == 0 ? {} : [cells_near $box $dbu]}]
      incr cleared [clear_wires $nets $cells]
    }
    puts "$tag: $cleared nets at the remaining violations lose their wires"
  }
}

# Before a round's repair: the movable cells within 0.5 um of each violation
# that the previous detailed route left get two sites of padding on each
# side, so that the round's legalisation moves them off the spot where the
# router found no clean access. Returns the cells and the violations' nets.
proc pad_violation_cells {report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells {}
  set nets  {}
  foreach violation [route_violations $report] {
    lassign $violation names box
    lappend nets {*}$names
    foreach inst [cells_near $box [expr {$dbu / 2}]] {
      lappend cells $inst
    }
  }
  set cells [lsort -unique $cells]
  foreach inst $cells {
    dpl::set_padding_inst $inst 2 2
    puts "eco: [$inst getName] padded beside a routing violation"
  }
  return [list $cells [lsort -unique $nets]]
}

# Routes the whole partition again, as the route stage does: every signal
# and clock net loses its wires, access points are worked out again, the
# global route keeps the layer reserves that the round has set, and the
# detailed route is that of eco_detailed_route. For a round whose repair
# is too large for the router to mend around the old wires.
proc route_in_full {tag} {
  global build_dir
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "$tag: $cleared nets lose their wires"
  pin_access
  global_route -congestion_iterations 30 -verbose \
    -congestion_report_file $build_dir/reports/congestion_$tag.rpt
  eco_detailed_route $tag
}

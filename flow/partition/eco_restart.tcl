# ============================================================================
# eco_restart.tcl : detailed route of the later ECO rounds
# ============================================================================
# Sourced after eco_route.tcl by eco4.tcl, eco5.tcl and eco6.tcl.
#
# An incremental detailed route can stop on DRT-1231 (a pin without access
# point) on a net that the round did not touch. The stopped run leaves the
# partial wires of every net that it was routing in the database, and a
# router started again takes those nets as routed: it counts their
# violations but does not route them again, and holds the stopped run's
# violation count to its last iteration (runs 78, 80 and 81). Here the
# restart therefore begins from the state before the stopped run: every net
# that had no wires when that run started loses the wires it was given,
# beside the nets near the pin, whose cell is moved as in
# eco_detailed_route.

# Signal and clock nets with two or more pins and no wires
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lappend nets [$net getName]
  }
  return $nets
}

# One detailed route of the nets without wires, started again after each
# DRT-1231 stop from the state before it, at most four times
proc detailed_route_restarting {tag report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  for {set attempt 1} {1} {incr attempt} {
    set dirty [unrouted_nets]
    puts "$tag: detailed route of [llength $dirty] nets without wires"
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $report \
        -droute_end_iter 30 \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 4 || ![llength $pins]} {
      error $message
    }
    set cleared [clear_wires $dirty {}]
    puts "$tag: the stopped run's $cleared nets lose their wires"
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
      puts "$tag: [expr {$moved ? "cell moved, " : ""}]$cleared more nets near $name lose their wires"
    }
  }
}

# Detailed route of a round: the restarting route, then up to two more for
# the nets of any violations left, as in eco_detailed_route (the second of
# them with the nets of the cells within 1 um of each violation).
proc eco_detailed_route_restarting {tag} {
  global build_dir
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set report $build_dir/reports/${tag}_drc.rpt
  for {set retry 0} {1} {incr retry} {
    detailed_route_restarting $tag $report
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

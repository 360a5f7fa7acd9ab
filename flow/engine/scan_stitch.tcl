# ============================================================================
# scan_stitch.tcl : engine scan chains stitched by clock and location
# ============================================================================
# Sourced by place.tcl after global placement, with the design and SDC open.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
# core_clk and axi_clk flops go on separate chains, because a chain that
# crossed from one tree to the other would need a lockup latch.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set clocks {core_clk axi_clk}
set domain [dict create]
foreach clock $clocks {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $domain $name] && [dict get $domain $name] ne $clock} {
      error "scan_stitch: $name is clocked by both core_clk and axi_clk"
    }
    dict set domain $name $clock
  }
}

set flops [dict create]
foreach clock $clocks {
  dict set flops $clock {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    error "scan_stitch: $name has no clock"
  }
  lassign [centre $inst] x y
  dict lappend flops [dict get $domain $name] [list $x $y $inst]
}

# Four chains in all. The AXI domain holds about 150 flops, so it gets one
# chain and the core domain the other three.
set chains      4
set core_count  [llength [dict get $flops core_clk]]
set axi_count   [llength [dict get $flops axi_clk]]
set axi_chains  [expr {max(1, round(double($chains) * $axi_count / ($core_count + $axi_count)))}]
set core_chains [expr {$chains - $axi_chains}]
if {$axi_count < 2 * $axi_chains || $core_count < 2 * $core_chains} {
  error "scan_stitch: only $core_count core_clk and $axi_count axi_clk scan flops"
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# A flop whose D comes from a port through buffers alone samples the
# outside (the first stage of each reset synchroniser), and no chain may end
# on it.
proc samples_port {inst} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# The scan pins are on the west edge. Each domain is cut into strips of
# equal count from south to north. A chain runs east along the south half of
# its strip and back west along the north half, in 10 um columns that
# alternate direction, so that it starts and ends near the west edge.
set band [expr {10 * $dbu}]

proc serpentine {members band eastward} {
  set keyed {}
  foreach member $members {
    lassign $member x y inst
    set column [expr {$x / $band}]
    set key    [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $key $inst]
  }
  set order [expr {$eastward ? "-increasing" : "-decreasing"}]
  set keyed [lsort -integer -index 1 -increasing $keyed]
  set keyed [lsort -integer -index 0 $order $keyed]
  return [lmap item $keyed {lindex $item 2}]
}

set ordered {}
foreach {clock count} [list core_clk $core_chains axi_clk $axi_chains] {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set size    [expr {int(ceil(double([llength $members]) / $count))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set part   [lrange $members [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set middle [expr {[llength $part] / 2}]
    lappend ordered $clock [concat \
      [serpentine [lrange $part 0 [expr {$middle - 1}]] $band 1] \
      [serpentine [lrange $part $middle end] $band 0]]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set k 0
foreach {clock chain} $ordered {
  for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
    if {![samples_port [lindex $chain $last]]} {
      break
    }
  }
  if {$last < 0} {
    error "scan_stitch: chain $k has no flop that may end it"
  }
  set tail  [lindex $chain $last]
  set chain [concat [lreplace $chain $last $last] [list $tail]]

  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set net     [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$k"]
    $scan_in connect $net
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set qn  [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $qn connect $net
    }
  }

  # scan_out is tied low in the RTL. The tie goes and the port joins the last
  # QN net. repair.tcl then buffers every port.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set tie_net  [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net

  puts [format "scan_stitch: chain %d, %-8s %5d flops, ends on %s" $k $clock [llength $chain] [$tail getName]]
  incr k
}

global_connect

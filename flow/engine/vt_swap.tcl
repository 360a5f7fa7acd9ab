# ============================================================================
# vt_swap.tcl : SLVT cells with setup slack to spare become LVT
# ============================================================================
# Sourced by finish.tcl on the routed database, with the libraries, the SDC
# and the extracted parasitics of both corners loaded. The LVT and SLVT
# cells of the kit share their footprint and pin shapes, so a swap needs no
# new routing.
#
# The level's SLVT share is limited to 28% of its cells. Timing repair picks
# SLVT wherever it gains, also on paths that end with hundreds of
# picoseconds to spare. A cell is swapped when the worst setup slack through
# its output is at least VT_SWAP_SLACK_PS at the slow corner and the cells
# that drive it keep VT_SWAP_FLOOR_PS. Cells of the clock network stay as
# they are, so that the tree's balance holds. After the swap the design is
# timed again, and a swapped cell whose slack fell below VT_SWAP_FLOOR_PS
# goes back to SLVT. The stage stops if setup WNS, hold WNS or the number of
# failing setup ends became worse.

proc vt_swap_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc vt_swap_pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

# The worst setup slack at the instance's outputs, in ps
proc vt_swap_instance_slack {name} {
  set worst 1e30
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [vt_swap_pin_slack $pin]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return [sta::time_sta_ui [expr {$worst > 1e20 ? 1e30 : $worst}]]
}

# The worst setup slack at the outputs that drive the instance's inputs.
# A swap changes the input capacitance, so the drivers' other paths must
# have room too.
proc vt_swap_driver_slack {name} {
  set worst 1e30
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set slack [sta::time_sta_ui [vt_swap_pin_slack $driver]]
      if {$slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc vt_swap_failing {} {
  return [sta::endpoint_violation_count max]
}

proc vt_swap_in_clock_network {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc vt_swap_worst {side} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $side]]
}

proc vt_swap {} {
  set threshold [vt_swap_setting VT_SWAP_SLACK_PS 250]
  set floor     [vt_swap_setting VT_SWAP_FLOOR_PS 50]
  set db        [ord::get_db]
  set block     [ord::get_db_block]

  set setup_before [vt_swap_worst max]
  set hold_before  [vt_swap_worst min]
  set tns_before   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set fail_before  [vt_swap_failing]

  set total 0
  set slvt  0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(\w+)_ASAP7_75t_(SL|L|R)$} $master -> base flavour]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $base]} {
      continue
    }
    incr total
    if {$flavour ne "SL"} {
      continue
    }
    incr slvt
    if {[vt_swap_in_clock_network $inst]} {
      continue
    }
    set lvt ${base}_ASAP7_75t_L
    if {[$db findMaster $lvt] eq "NULL"} {
      continue
    }
    set name  [$inst getName]
    set slack [vt_swap_instance_slack $name]
    if {$slack >= $threshold && [vt_swap_driver_slack $name] >= $floor} {
      lappend candidates [list $name $master $lvt $slack]
    }
  }
  puts [format "vt swap: %d cells, %d SLVT (%.2f%%), %d with at least %s ps of setup slack and drivers with %s ps" \
    $total $slvt [expr {100.0 * $slvt / max($total, 1)}] [llength $candidates] $threshold $floor]

  foreach candidate $candidates {
    lassign $candidate name master lvt
    replace_cell [get_cells $name] $lvt
  }

  # Time again, and give back the swaps that ate into a path's margin
  set reverted 0
  foreach candidate $candidates {
    lassign $candidate name master lvt
    if {[vt_swap_instance_slack $name] < $floor} {
      replace_cell [get_cells $name] $master
      incr reverted
    }
  }
  set swapped [expr {[llength $candidates] - $reverted}]
  set slvt_after [expr {$slvt - $swapped}]
  set setup_after [vt_swap_worst max]
  set hold_after  [vt_swap_worst min]
  set tns_after   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set fail_after  [vt_swap_failing]
  puts [format "vt swap: %d swapped to LVT, %d given back; SLVT %.2f%% of %d cells" \
    $swapped $reverted [expr {100.0 * $slvt_after / max($total, 1)}] $total]
  puts [format "vt swap: setup WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps, %d -> %d failing ends; hold WNS %.1f -> %.1f ps" \
    $setup_before $setup_after $tns_before $tns_after $fail_before $fail_after $hold_before $hold_after]
  if {$setup_after < $setup_before - 0.05 || $hold_after < $hold_before - 0.05 || $fail_after > $fail_before} {
    error "vt swap: the swap made setup or hold worse"
  }
}

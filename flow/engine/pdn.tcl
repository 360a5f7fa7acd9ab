# ============================================================================
# pdn.tcl : engine power grid, M7 to M9, and package bumps
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Channel and mesh grid
# ----------------------------------------------------------------------------
# The channel cells get follow-pins and M5 and M6 straps at the partition's
# density. M7 straps, the widest that the layer allows, cross the whole
# engine in VDD and VSS pairs and land on the partitions' M6 pins. M8 and M9
# carry power only: 2.0 um straps at 6.0 um, the M8 width limit with the
# 1.0 um spacing that wide metal needs, as the early IR study chose. M9 holds
# the supply pins under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
define_pdn_grid -name partition -voltage_domains CORE -macro -cells rse_partition \
  -orient {R0 MX}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

# ----------------------------------------------------------------------------
# Insert queue regfiles
# ----------------------------------------------------------------------------
# Their rails run east-west on M4, so M5 straps cross each one. The grid's
# halo (0.27 um, one row) lies inside the placement halo of floorplan.tcl
# (0.54 um), because every rail of a row that takes cells must stay whole
# and meet a core strap with a via. With 1.0 um the rails of the rows
# between the two halos were cut and 171 cells left off the grid; with
# 0.50 um the core straps stopped 12 nm past the last rail below a regfile
# and gave it no via. At 0.27 um the grid check passes on the grid stage.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo {0.27 0.27 0.27 0.27} -orient {R0 R180 MX MY}
add_pdn_stripe -grid regfile -layer M5 -width 0.120 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6} -cut_pitch {0.078 0.078}

pdngen

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# pdngen stops the M7 straps and their vias at the routing obstructions over
# the monitor keep-outs, while M8 and M9 pass over them. The grid is checked
# here so that a change of tool behaviour cannot put metal in a keep-out.
proc touches_m7 {box} {
  if {![$box isVia]} {
    return [expr {[[$box getTechLayer] getName] eq "M7"}]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [expr {"M7" in [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
}

set keepouts 0
foreach obstruction [$block getObstructions] {
  set keepout [$obstruction getBBox]
  if {[[$keepout getTechLayer] getName] ne "M7"} {
    continue
  }
  incr keepouts
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= [$keepout xMin] || [$box xMin] >= [$keepout xMax]
            || [$box yMax] <= [$keepout yMin] || [$box yMin] >= [$keepout yMax]} {
          continue
        }
        if {[touches_m7 $box]} {
          error "pdn: [$net getName] has M7 metal in the keep-out at [$keepout xMin] [$keepout yMin]"
        }
      }
    }
  }
}
puts "pdn: no M7 supply metal in $keepouts keep-outs"

# ----------------------------------------------------------------------------
# Package bumps
# ----------------------------------------------------------------------------
# Bumps sit on a 50 um grid centred on the die, as many as fit with their
# pads inside it, VDD and VSS alternating in both directions. Each bump feeds the grid at every crossing of its own M8
# and M9 straps under its pad, taken as a 16 um square, the small end for this
# pitch. The points go to one source file a net for analyze_power_grid, and to
# a TOML list for the sign-off configuration.
set bump_pitch 50.0
set pad_size   16.0
set supply     0.70
set die        [$block getDieArea]
set die_w      [expr {double([$die dx]) / $dbu}]
set die_h      [expr {double([$die dy]) / $dbu}]
set columns    [expr {int(floor(($die_w - $pad_size) / $bump_pitch)) + 1}]
set rows       [expr {int(floor(($die_h - $pad_size) / $bump_pitch)) + 1}]
set first_x    [expr {($die_w - ($columns - 1) * $bump_pitch) / 2}]
set first_y    [expr {($die_h - ($rows - 1) * $bump_pitch) / 2}]

proc straps {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $found
}

set points [dict create VDD {} VSS {}]
set bumps  [dict create VDD 0 VSS 0]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set net  [$block findNet $name]
    set x    [expr {$first_x + $column * $bump_pitch}]
    set y    [expr {$first_y + $row * $bump_pitch}]
    set pad  [lmap value [list [expr {$x - $pad_size / 2}] [expr {$y - $pad_size / 2}] \
                               [expr {$x + $pad_size / 2}] [expr {$y + $pad_size / 2}]] {expr {round($value * $dbu)}}]
    lassign $pad pad_left pad_bottom pad_right pad_top
    foreach vertical [straps $net M9] {
      lassign $vertical x1 y1 x2 y2
      if {$x2 <= $pad_left || $x1 >= $pad_right || $y2 <= $pad_bottom || $y1 >= $pad_top} {
        continue
      }
      foreach horizontal [straps $net M8] {
        lassign $horizontal h_x1 h_y1 h_x2 h_y2
        if {$h_y2 <= $pad_bottom || $h_y1 >= $pad_top || $h_x2 <= $x1 || $h_x1 >= $x2} {
          continue
        }
        dict lappend points $name [list \
          [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {(max($h_y1, $pad_bottom) + min($h_y2, $pad_top)) / 2.0 / $dbu}] \
          [expr {double(min($x2 - $x1, min($h_y2, $pad_top) - max($h_y1, $pad_bottom))) / $dbu}]]
      }
    }
    dict incr bumps $name
  }
}

set toml [open $build_dir/bumps.toml w]
puts $toml "\[power.sources\]"
foreach name {VDD VSS} {
  set volts [expr {$name eq "VDD" ? $supply : 0.0}]
  set vsrc  [open $build_dir/$name.vsrc w]
  set list  {}
  foreach point [dict get $points $name] {
    lassign $point x y size
    puts $vsrc [format "%.3f,%.3f,%.3f,%.2f" $x $y $size $volts]
    lappend list [format {["M9", %.3f, %.3f]} $x $y]
  }
  close $vsrc
  puts $toml "$name = \[[join $list {, }]\]"
  puts [format "pdn: %s %d bumps, %d feed points" $name [dict get $bumps $name] [llength [dict get $points $name]]]
}
close $toml

save_stage pdn

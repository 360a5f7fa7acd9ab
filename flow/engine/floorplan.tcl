# ============================================================================
# floorplan.tcl : engine outline, partitions, insert queue and pins
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

set macros {fakeregfile_128x64}

source $platform_dir/liberty_suppressions.tcl
read_kit_libraries $macros
read_liberty -corner slow $::env(PARTITION_LIB_SLOW)
read_liberty -corner fast $::env(PARTITION_LIB_FAST)
read_kit_lefs $macros
read_lef $::env(PARTITION_LEF)
read_verilog $build_dir/synth.v
link_design rse_engine
source $platform_dir/setRC.tcl
read_flow_sdc $project_root/flow/engine/engine_func.sdc

set block [ord::get_db_block]
set tech  [$block getTech]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Partition p is the instance of the hardened master whose name ends in p.
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rse_partition"} {
    continue
  }
  if {![regexp {(\d+)$} [$inst getName] -> index]} {
    error "floorplan: no partition index in [$inst getName]"
  }
  dict set partitions $index $inst
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3}} {
  error "floorplan: found partitions [dict keys $partitions]"
}

set partition_master [[dict get $partitions 0] getMaster]
set partition_width  [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Three channels run east-west (north edge, centre, south edge) and three
# north-south (west edge, centre, east edge). Each is the widest whole number
# of rows or sites within 12 um. A 1.08 um margin keeps the outer rails off
# the die edge.
set site_width    0.054
set row_height    0.270
set channel_limit 12.0
set channel_y     [expr {$row_height * floor($channel_limit / $row_height)}]
set channel_x     [expr {$site_width * floor($channel_limit / $site_width)}]
set margin        1.08

# Partition corners sit on the site and row grid, so their spans round up.
# Quotients are rounded to 1e-6 first, because 163.08 / 0.054 comes out as
# 3020.0000000000005 and a plain ceil gives one site too many.
proc whole_up {length pitch} {
  return [expr {$pitch * ceil(round($length / $pitch * 1e6) / 1e6)}]
}
proc whole_down {length pitch} {
  return [expr {$pitch * floor(round($length / $pitch * 1e6) / 1e6)}]
}
set span_x    [whole_up $partition_width  $site_width]
set span_y    [whole_up $partition_height $row_height]

# place_macro moves a partition east onto the 0.048 um M5 track grid, so
# that its pins land on track. The west edges are taken down to that grid
# here, and the core ends within 12 um of the east pair.
set track_x   0.048
set west_x    [whole_down [expr {$margin + $channel_x}] $track_x]
set east_x    [whole_down [expr {$west_x + $span_x + $channel_x}] $track_x]
set core_w    [whole_down [expr {$east_x + $span_x + $channel_limit - $margin}] $site_width]
set core_h    [expr {2 * $span_y + 3 * $channel_y}]
set die_w     [expr {$core_w + 2 * $margin}]
set die_h     [expr {$core_h + 2 * $margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]] \
  -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um, channels %.3f and %.3f um" \
  $partition_width $partition_height $die_w $die_h $channel_y $channel_x]

# The north pair stands in R0 and the south pair in MX, so every pin block
# on a partition's south edge faces the centre channel.
set south_y   [expr {$margin + $channel_y}]
set north_y   [expr {$margin + 2 * $channel_y + $span_y}]
set placement [dict create \
  0 [list $west_x $north_y R0] \
  1 [list $east_x $north_y R0] \
  2 [list $west_x $south_y MX] \
  3 [list $east_x $south_y MX]]

dict for {index inst} $partitions {
  lassign [dict get $placement $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Monitor keep-outs
# ----------------------------------------------------------------------------
# The 15 um box sits a third of the partition's width in from its west edge
# and at half its height. R0 and MX leave it there in die coordinates, so the
# engine blocks M7 over it, the one routing layer that the partition leaves
# open there.
set keepout_size 15.0
set keepouts     {}
dict for {index inst} $partitions {
  set box    [$inst getBBox]
  set centre_x [expr {[microns [$box xMin]] + $partition_width / 3.0}]
  set centre_y [expr {[microns [$box yMin]] + $partition_height / 2.0}]
  set keepout  [list \
    [expr {round(($centre_x - $keepout_size / 2) * $dbu)}] \
    [expr {round(($centre_y - $keepout_size / 2) * $dbu)}] \
    [expr {round(($centre_x + $keepout_size / 2) * $dbu)}] \
    [expr {round(($centre_y + $keepout_size / 2) * $dbu)}]]
  odb::dbObstruction_create $block [$tech findLayer M7] {*}$keepout
  lappend keepouts $keepout
}

# ----------------------------------------------------------------------------
# Insert queue
# ----------------------------------------------------------------------------
# The three regfiles stand in the north arm of the vertical channel, centred
# across it and stacked from the centre channel up, pins to the west.
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend regfiles $inst
  }
}
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles]
if {[llength $regfiles] != 3} {
  error "floorplan: found [llength $regfiles] insert queue regfiles"
}

set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width  [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set regfile_gap    4.05
set regfile_x      [expr {$site_width * round(($west_x + $span_x + ($east_x - $west_x - $span_x - $regfile_width) / 2) / $site_width)}]
set regfile_y      [expr {$north_y + 2 * $row_height}]

foreach inst $regfiles {
  place_macro -macro_name [$inst getName] -location [list $regfile_x $regfile_y] -orientation R0
  $inst setPlacementStatus FIRM
  set regfile_y [expr {$regfile_y + $row_height * ceil(($regfile_height + $regfile_gap) / $row_height)}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts [format "floorplan: %-40s %8.3f %8.3f %s" [$inst getName] \
      [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]] [$inst getOrient]]
  }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
# A 0.54 um halo keeps the channel rails off every macro's edge. The slivers
# beside the regfiles are under 2 um wide and are dropped, so no row is left
# without a tap.
tapcell \
  -distance       25 \
  -tapcell_master TAPCELL_ASAP7_75t_[vt_tag [lindex $::env(ASAP7_USE_VT) 0]] \
  -endcap_master  TAPCELL_ASAP7_75t_[vt_tag [lindex $::env(ASAP7_USE_VT) 0]] \
  -halo_width_x   0.54 \
  -halo_width_y   0.54 \
  -row_min_width  2

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Descriptor lanes take the north edge and results the south edge, a quarter
# each from west to east, so each lane's logic lies under its own pins. The
# event lane enters the east channel, and AXI, clocks, resets, the tick and
# scan enter the west channel, each over 60 um centred on the centre channel
# so that their logic stays short of the pair sites. Every group is spread
# over its whole span, so that its input registers spread along the channel
# below, where the pin placer would pile them at one end.
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# The pins of one group go in the order of their names at even steps between
# two coordinates of an edge, each on the nearest track of its layer. The
# track offset and pitch are 0.012 and 0.048 um on both M4 and M5.
proc spread_pins {names edge from to layer} {
  global die_w die_h
  set names [lsort -dictionary $names]
  set step  [expr {($to - $from) / [llength $names]}]
  set along [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    switch $edge {
      top    {set location [list $track $die_h]}
      bottom {set location [list $track 0]}
      left   {set location [list 0 $track]}
      right  {set location [list $die_w $track]}
    }
    set size [expr {$edge in {top bottom} ? {0.024 0.084} : {0.084 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $step}]
  }
}

set quarter     [expr {$core_w / 4.0}]
set centre_y    [expr {$margin + 1.5 * $channel_y + $span_y}]
set side_span   60.0
set side_bottom [expr {$centre_y - $side_span / 2}]
set side_top    [expr {$centre_y + $side_span / 2}]

for {set lane 0} {$lane < 4} {incr lane} {
  set from [expr {$margin + $lane * $quarter}]
  set to   [expr {$from + $quarter}]
  spread_pins [port_names [list desc${lane}_*]] top    $from $to M5
  spread_pins [port_names [list res${lane}_*]]  bottom $from $to M5
}
spread_pins [port_names {evt_*}] right $side_bottom $side_top M4
spread_pins [port_names {s_axi_* clk axi_clk rst_n axi_rst_n tick_count* scan_*}] left $side_bottom $side_top M4

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: pins without a place: $unplaced"
}

save_stage floorplan

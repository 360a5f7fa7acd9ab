# ============================================================================
# clocks.tcl : engine clock arrival report against the partitions
# ============================================================================
# Sourced by the stages after the clock tree, with the design open.

# The partition's clock insertion: the midpoint of its clk pin's
# min_clock_tree_path and max_clock_tree_path, rise and fall averaged. Its
# own port budgets are set against its mean register arrival, and its
# registers' arrivals spread over about 190 ps at the slow corner, so the
# midpoint stands for that mean better than either bound.
proc partition_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  set sum 0.0
  foreach bound {min_clock_tree_path max_clock_tree_path} {
    set at [string first $bound $text $start]
    if {$at < 0} {
      error "clocks: $lib has no $bound on clk"
    }
    set values [regexp -all -inline -start $at {values\("([-0-9.eE]+)"\)} $text]
    set sum [expr {$sum + [lindex $values 1] + [lindex $values 3]}]
  }
  expr {$sum / 4.0}
}

# The capacitance of the partition's clk pin in a view, in fF. A view
# written before the partition's clock tree gives that pin the load of every
# sink (1,248 fF on the placed partition), and the engine's tree built on
# four such pins came out 7.8 ns deep, because its partition feed then drives
# 5 pF. The engine's clock tree stops on a view whose pin is over 50 fF.
proc partition_clock_capacitance {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0 || ![regexp -start $start {capacitance : ([-0-9.eE]+)} $text -> value]} {
    error "clocks: $lib has no capacitance on clk"
  }
  return $value
}

proc require_built_partition_views {libs} {
  foreach lib $libs {
    set capacitance [partition_clock_capacitance $lib]
    if {$capacitance > 50.0} {
      error [format "clocks: %s gives the partition's clk pin %.1f fF, a view from before the partition's clock tree; write the views from its clock tree or later (PARTITION_VIEW_STAGE)" $lib $capacitance]
    }
  }
}

# Register arrivals of each clock (mean at both corners, spread at the slow
# one), and each partition's clk pin with its own insertion added, in ps.
# The offset is from the mean core_clk register at the slow corner.
proc report_clock_balance {title} {
  set insertion [dict create \
    slow [partition_insertion $::env(PARTITION_LIB_SLOW)] \
    fast [partition_insertion $::env(PARTITION_LIB_FAST)]]
  puts "clocks: $title"
  puts [format "clocks: %-20s %8s %8s %8s %8s %8s" point slow fast slow_min slow_max offset]
  foreach clock {core_clk axi_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    set slow {}
    dict for {pin corners} $pins {
      lappend slow [sta::time_sta_ui [dict get $corners slow]]
    }
    set mean($clock,slow) [sta::time_sta_ui [dict get $means slow]]
    set mean($clock,fast) [sta::time_sta_ui [dict get $means fast]]
    set low($clock)       [tcl::mathfunc::min {*}$slow]
    set high($clock)      [tcl::mathfunc::max {*}$slow]
  }
  foreach clock {core_clk axi_clk} {
    puts [format "clocks: %-20s %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $mean($clock,slow) $mean($clock,fast) \
      $low($clock) $high($clock) [expr {$mean($clock,slow) - $mean(core_clk,slow)}]]
  }
  foreach inst [get_cells -filter "ref_name == rse_partition" *] {
    set name     [get_full_name $inst]
    set pin      [get_pins $name/clk]
    set arrival  [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set pin_slow [sta::time_sta_ui [dict get $arrival core_clk slow]]
    set pin_fast [sta::time_sta_ui [dict get $arrival core_clk fast]]
    set flop_slow [expr {$pin_slow + [dict get $insertion slow]}]
    set flop_fast [expr {$pin_fast + [dict get $insertion fast]}]
    puts [format "clocks: %-20s %8.1f %8.1f" "$name pin" $pin_slow $pin_fast]
    puts [format "clocks: %-20s %8.1f %8.1f %8s %8s %8.1f" "$name flops" $flop_slow $flop_fast "" "" \
      [expr {$flop_slow - $mean(core_clk,slow)}]]
  }
}

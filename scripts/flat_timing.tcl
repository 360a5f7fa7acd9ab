# ============================================================================
# flat_timing.tcl : engine and partition copies timed flat
# ============================================================================
# Usage, once per mode and corner:
#   FLAT_MODE=func FLAT_CORNER=slow FLAT_ENGINE_NETLIST=... FLAT_ENGINE_SPEF=... \
#   FLAT_PARTITION_NETLIST=... FLAT_PARTITION_SPEF=... sta -no_init -exit scripts/flat_timing.tcl
# FLAT_PARTITION_SPEF is one file for every copy, or INSTANCE=FILE pairs.
# An empty SPEF variable reads nothing, so the annotation check fails.
# Parasitics differ by corner, so a SPEF path may hold %c, which stands for
# the corner's name in FLAT_SPEF_NAMES (default "slow=SS fast=FF", the names
# of the sign-off command's parasitics/CORNER.spef files).

set project_root [file normalize [file join [file dirname [info script]] ..]]
set failures {}

proc stop {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

# The printed output of a command, with its error passed on
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    return -code error $result
  }
  return $text
}

proc first_lines {text count} {
  set lines [split [string trimright $text] "\n"]
  foreach line [lrange $lines 0 [expr {$count - 1}]] {
    puts "  $line"
  }
  if {[llength $lines] > $count} {
    puts "  ... [expr {[llength $lines] - $count}] more lines"
  }
}

# OpenROAD's hierarchical netlist leaves the nets on either side of a module
# port without parasitics after read_spef -path, so only OpenSTA is used.
if {[info commands ::ord::get_db] ne ""} {
  stop "run this script with sta, because OpenROAD does not join parasitics across module ports"
}

set mode   [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$mode ni {func scan_shift}} {
  stop "FLAT_MODE '$mode' is not func or scan_shift"
}
if {$corner ni {slow fast}} {
  stop "FLAT_CORNER '$corner' is not slow or fast"
}
set label "mode $mode corner $corner"

set spef_names [dict create]
foreach pair [setting FLAT_SPEF_NAMES "slow=SS fast=FF"] {
  if {![regexp {^(slow|fast)=([A-Za-z0-9_]+)$} $pair -> key value]} {
    stop "FLAT_SPEF_NAMES entry '$pair' is not slow=NAME or fast=NAME"
  }
  dict set spef_names $key $value
}
if {![dict exists $spef_names $corner]} {
  stop "FLAT_SPEF_NAMES gives no name for corner $corner"
}

# A SPEF path with %c in it, for this corner
proc corner_spef {path} {
  return [string map [list %c [dict get $::spef_names $::corner]] $path]
}
puts "flat timing: $label"

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# Slow is SS 0.63 V 100 C and fast is FF 0.77 V 0 C. The macros have one
# typical view, which stands in both corners.
suppress_msg 1212
set lib_dir [setting FLAT_LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM]
set process [dict get {slow SS fast FF} $corner]
set libraries {}
foreach vt [setting FLAT_VT "LVT RVT SLVT"] {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro [setting FLAT_MACROS "fakeram_256x128 fakeram7_128x64 fakeregfile_128x64"] {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  if {[catch {read_liberty [readable $library]} message]} {
    stop "read_liberty $library: $message"
  }
}

# ----------------------------------------------------------------------------
# Netlists and link
# ----------------------------------------------------------------------------
set engine_top        [setting FLAT_ENGINE_TOP rse_engine]
set partition_top     [setting FLAT_PARTITION_TOP rse_partition]
set engine_netlist    [readable [setting FLAT_ENGINE_NETLIST build/engine/final.v]]
set partition_netlist [readable [setting FLAT_PARTITION_NETLIST build/partition/final.v]]

foreach netlist [list $partition_netlist $engine_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    stop "read_verilog $netlist: $message"
  }
}
if {[catch {link_design $engine_top} message] || $message == 0} {
  stop "link_design $engine_top failed: $message"
}

# The linker turns a module it cannot find into a black box and goes on, so
# leaf instances without a Liberty cell are searched for here. Taps and
# fillers have no Liberty view either, but they connect no signal pin.
set unlinked {}
set leaves   0
set physical 0
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} {
    continue
  }
  incr leaves
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $instance]] == 0} {
    incr physical
  } else {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked] > 0} {
  puts "unlinked instances:"
  first_lines [join $unlinked "\n"] 10
  stop "$label: [llength $unlinked] instances have no cell view"
}

set copies [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $partition_top" *] {get_full_name $cell}]]
if {[llength $copies] == 0} {
  stop "$engine_top holds no instance of $partition_top"
}
puts "link: $engine_top with $leaves leaf instances ($physical without pins), [llength $copies] copies of $partition_top ([join $copies {, }])"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# read_spef only warns about names that are not in the netlist, so its output
# is kept and any warning counts as a mismatch.
proc read_parasitics {path args} {
  set path [corner_spef $path]
  readable $path
  if {[catch {captured {read_spef {*}$args $path}} text]} {
    fail "read_spef $path: $text"
    return
  }
  if {[regexp -nocase {warning|error} $text]} {
    puts "read_spef $args $path:"
    first_lines $text 10
    fail "$path does not match the netlist"
    return
  }
  puts "parasitics: $path [expr {[llength $args] ? "in [lindex $args end]" : "at the top"}]"
}

set engine_spef [setting FLAT_ENGINE_SPEF]
if {$engine_spef eq ""} {
  puts "note: no engine SPEF given"
} else {
  read_parasitics $engine_spef
}

set partition_spef [setting FLAT_PARTITION_SPEF]
set copy_spef [dict create]
if {[string first = $partition_spef] >= 0} {
  foreach pair $partition_spef {
    lassign [split $pair =] copy path
    if {$copy ni $copies} {
      stop "$copy in FLAT_PARTITION_SPEF is not a copy of $partition_top"
    }
    dict set copy_spef $copy $path
  }
} elseif {$partition_spef ne ""} {
  foreach copy $copies {
    dict set copy_spef $copy $partition_spef
  }
}
foreach copy $copies {
  if {[dict exists $copy_spef $copy]} {
    read_parasitics [dict get $copy_spef $copy] -path $copy
  } else {
    puts "note: no partition SPEF given for $copy"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The sign-off SDC takes its port budgets from the mean clock arrival once
# clock_tree_built is set, so it is read after the parasitics.
set sdc_path [readable [setting FLAT_SDC $project_root/flow/engine/engine_${mode}.sdc]]
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_path} message]} {
  stop "read_sdc $sdc_path: $message"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
puts "constraints: $sdc_path"

# The engine SDC names only its own register files, so the partitions'
# SRAMs get the partition SDC's derates here.
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_128x64}]
if {[llength $srams]} {
  set_timing_derate -early 0.90 -cell_delay $srams
  set_timing_derate -late  1.10 -cell_delay $srams
  set_timing_derate -early 1.10 -cell_check $srams
  set_timing_derate -late  1.10 -cell_check $srams
  puts "derates: [llength $srams] partition SRAM views"
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register untimed in scan shift. SE is held at 0 on the
# gates instead, since the clock arc through the gate is the same.
if {$mode eq "scan_shift"} {
  suppress_msg 1521
  set gate_enables {}
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend gate_enables $pin
    }
  }
  if {[llength $gate_enables] > 0} {
    set_case_analysis 0 $gate_enables
    puts "note: SE held at 0 on [llength $gate_enables] clock gates"
  }
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver whose pin has no net (the unused output of a clock-tree load cell)
# or whose net reaches no load (an unused input port) has nothing for the
# extractor to write. Such drivers are counted and set aside; every other
# unannotated driver fails, as does a name that is neither a pin nor a port.
proc load_count {name} {
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    # OpenSTA returns NULL for a pin without a net.
    set net [get_nets -quiet -of_objects $driver]
  } elseif {[get_ports -quiet $name] ne ""} {
    # A top-level port's net carries the port's name.
    set net [get_nets -quiet $name]
  } else {
    return -1
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction != output"]]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] ne "input"} {
      incr loads
    }
  }
  return $loads
}

set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts"
} else {
  set named     {}
  set unloaded  {}
  set loaded    {}
  set in_list   0
  foreach line [split $annotation "\n"] {
    set word [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers} $word]} {
      set in_list 1
      continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $word]} {
      set in_list 0
      continue
    }
    if {!$in_list || $word eq ""} {
      continue
    }
    lappend named $word
    if {[load_count $word] == 0} {
      lappend unloaded $word
    } else {
      lappend loaded $word
    }
  }
  if {[llength $named] != $unannotated} {
    first_lines $annotation 12
    fail "report_parasitic_annotation counted $unannotated unannotated drivers and listed [llength $named]"
  }
  if {[llength $unloaded] > 0} {
    puts "note: [llength $unloaded] unannotated drivers without a net or a load set aside, e.g. [lrange $unloaded 0 4]"
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    first_lines [join $loaded "\n"] 12
    if {$partial > 0} {
      first_lines $annotation 12
    }
    fail "[llength $loaded] drivers with loads without parasitics and $partial partly without"
  } else {
    puts "annotation: every driver with a load has parasitics"
  }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# OpenSTA counts the first stage of a reset synchroniser as unconstrained,
# although set_max_delay bounds the path from the pin. An endpoint whose
# worst path is such a bound is listed and passes.
proc bounded {name} {
  set target [get_pins -quiet $name]
  if {$target eq ""} {
    set target [get_ports -quiet $name]
  }
  if {$target eq ""} {
    return 0
  }
  set ends [find_timing_paths -to $target -path_delay max]
  return [expr {[llength $ends] > 0 && [[lindex $ends 0] is_path_delay]}]
}

set loose   {}
set limited {}
foreach {kind flags} {endpoint {0 0 0 0 1 0 0} "register without a clock" {0 0 0 1 0 0 0}} {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      if {$kind eq "endpoint" && [bounded $name]} {
        lappend limited $name
      } else {
        lappend loose "$kind $name"
      }
    }
  }
}
foreach name $limited {
  puts "bounded by set_max_delay alone: $name"
}
if {[llength $loose] > 0} {
  first_lines [join $loose "\n"] 12
  fail "[llength $loose] unconstrained endpoints or unclocked registers"
} else {
  puts "constrained: every endpoint"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
# Setup and hold are both judged at either corner.
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    fail "no $check path is constrained"
    continue
  }
  set worst [sta::time_sta_ui $worst]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "%-6s WNS %10.1f  TNS %12.1f" $check $worst $total]
  lappend figures [format "%s WNS %.1f TNS %.1f" $check $worst $total]
  if {$worst < 0} {
    report_checks -path_delay $side -fields {slew cap} -digits 1
    fail [format "%s slack %.1f, TNS %.1f" $check $worst $total]
  }
}

# Paths that end inside each copy, at register data pins and SRAM inputs,
# for comparison with the partition's own sign-off run. These figures are
# reported and not judged apart.
set copy_ends [dict create]
set macro_inputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] \
  -filter "direction == input"]
foreach pin [concat [all_registers -data_pins] $macro_inputs] {
  set name [get_full_name $pin]
  foreach copy $copies {
    if {[string first $copy/ $name] == 0} {
      dict lappend copy_ends $copy $pin
    }
  }
}
foreach copy $copies {
  if {![dict exists $copy_ends $copy]} {
    fail "no register data pin found inside $copy"
    continue
  }
  set launches {}
  foreach pin [all_registers -clock_pins] {
    if {[string first $copy/ [get_full_name $pin]] == 0} {
      lappend launches $pin
    }
  }
  set line [format "  %-14s %6d ends" $copy [llength [dict get $copy_ends $copy]]]
  foreach {scope from} [list all {} internal $launches] {
    foreach {check side} {setup max hold min} {
      set worst 1e30
      if {$scope eq "all" || [llength $from] > 0} {
        set paths [find_timing_paths {*}[expr {$scope eq "all" ? {} : [list -from $from]}] \
          -to [dict get $copy_ends $copy] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        foreach path $paths {
          # The path's slack property is already in the user's time unit.
          set slack [get_property $path slack]
          if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
          }
        }
      }
      if {$worst > 1e20} {
        append line [format "  %s %s %8s" $scope $check n/a]
      } else {
        append line [format "  %s %s %8.1f" $scope $check $worst]
      }
    }
  }
  if {$copy eq [lindex $copies 0]} {
    puts "worst slack at ends inside each copy, from anywhere and from its own registers:"
  }
  puts $line
}

# ----------------------------------------------------------------------------
# Clock insertion by level
# ----------------------------------------------------------------------------
# Insertion is the late rising-edge arrival at a register clock pin, and the
# skew of a group is the spread of its insertion.
set clock_name [setting FLAT_CLOCK core_clk]
set clock      [get_clocks -quiet $clock_name]
set sinks      {}
set groups     [dict create]
if {$clock eq ""} {
  fail "no clock $clock_name in $sdc_path"
} else {
  set sinks [all_registers -clock_pins -clock $clock]
}
set untimed 0
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    incr untimed
    continue
  }
  set name  [get_full_name $pin]
  set group engine
  foreach copy $copies {
    if {[string first $copy/ $name] == 0} {
      set group $copy
      dict lappend groups partitions $arrival
    }
  }
  dict lappend groups $group $arrival
  dict lappend groups all $arrival
}

if {$untimed > 0} {
  fail "$untimed register clock pins get no $clock_name edge"
}
if {[dict size $groups] == 0} {
  puts "note: no register clock pin is reached by $clock_name"
} else {
  puts "$clock_name insertion:"
  puts [format "  %-14s %7s %9s %9s %9s %9s" group flops min mean max skew]
  set means [dict create]
  foreach group [concat engine $copies partitions all] {
    if {![dict exists $groups $group]} {
      continue
    }
    set arrivals [dict get $groups $group]
    set least    [tcl::mathfunc::min {*}$arrivals]
    set most     [tcl::mathfunc::max {*}$arrivals]
    dict set means $group [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "  %-14s %7d %9.1f %9.1f %9.1f %9.1f" $group [llength $arrivals] \
      $least [dict get $means $group] $most [expr {$most - $least}]]
  }
  if {[dict exists $means engine] && [dict exists $means partitions]} {
    set offset [expr {[dict get $means partitions] - [dict get $means engine]}]
    puts [format "  partition flops are %.1f later than engine flops on average" $offset]
    lappend figures [format "partition offset %.1f" $offset]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failures] > 0} {
  puts "FLAT TIMING FAIL: $label, [llength $failures] failed: [join $failures {; }]"
  exit 1
}
puts "FLAT TIMING PASS: $label, [llength $copies] copies, [join $figures {, }]"
exit 0

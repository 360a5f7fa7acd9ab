# ============================================================================
# clock_cells.tcl : clock buffers and gates of one level
# ============================================================================
# Run by sta on a level's final netlist. A hardened block inside it is left
# as a black box.

proc stop {message} {
  puts "CLOCK CELLS FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt [setting CLOCK_CELLS_VT "LVT RVT SLVT"] {
  read_liberty [readable $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [readable $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  read_liberty [readable $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [readable $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [readable $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro [setting CLOCK_CELLS_MACROS "fakeram_256x128 fakeram7_128x64 fakeregfile_128x64"] {
  read_liberty [readable $lib_dir/$macro.lib]
}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------
set design [setting CLOCK_CELLS_NETLIST]
read_verilog [readable $design]
if {![link_design [setting CLOCK_CELLS_TOP]]} {
  stop "cannot link [setting CLOCK_CELLS_TOP] in $design"
}

set sdc_path [readable [setting CLOCK_CELLS_SDC]]
if {[catch {read_sdc $sdc_path} message]} {
  stop "read_sdc $sdc_path: $message"
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
if {[llength $clocks] == 0} {
  stop "$sdc_path defines no clock"
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# A cell is a clock cell when one of its outputs lies on the timer's clock
# network. That holds for buffers, inverters, delay cells and clock gates,
# and not for the registers and macros at the leaves.
set cells {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {[sta::is_clock $pin]} {
    set instance [get_cells -of_objects $pin]
    if {[get_property $instance is_hierarchical]} {
      continue
    }
    lappend cells [get_full_name $instance]
  }
}
set cells [lsort -unique $cells]
if {[llength $cells] == 0} {
  stop "no cell drives the clock network of $clocks in $design"
}

set out_path [setting CLOCK_CELLS_OUT]
file mkdir [file dirname $out_path]
set stream [open $out_path w]
puts $stream [join $cells \n]
close $stream
puts "CLOCK CELLS PASS: [llength $cells] cells on the clock network of $clocks, written to $out_path"

# ============================================================================
# scan_swap.tcl : engine flops replaced by their scan twins
# ============================================================================

source [file join [file dirname [info script]] .. common kit.tcl]

read_db $build_dir/pdn.odb

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# DFFHQNx<n> becomes SDFHx<n> of the same Vt. The register keeps its name and
# its D, CLK and QN nets. SE follows scan_en and SI stays open until the
# chains are stitched after global placement.
#
# No ASAP7 scan flop has an asynchronous reset, and the RTL resets every
# register synchronously. Any other sequential cell would stay off the
# chains, so the stage stops on one.
set swapped   [dict create]
set unscanned {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $name]} {
      lappend unscanned "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $name"
  }

  set register [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $register]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_en
  dict incr swapped $name
}

if {[llength $unscanned] > 0} {
  error "scan_swap: sequential cells without a scan twin: [lrange $unscanned 0 19]"
}
dict for {name count} $swapped {
  puts [format "scan_swap: %6d %s" $count $name]
}

global_connect

save_stage scan

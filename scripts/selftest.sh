#!/usr/bin/env bash
# ============================================================================
# selftest.sh : every check script on its good and bad inputs
# ============================================================================
set -u -o pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo" || exit 1
out=build/checks/selftest
cases=tests/cases
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# expect pass|fail NAME COMMAND...
expect() {
  local wanted=$1 name=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E "(PASS|FAIL)" "$out/$name.log" | tail -1)
  if { [ "$wanted" = pass ] && [ $status -eq 0 ]; } || { [ "$wanted" = fail ] && [ $status -ne 0 ]; }; then
    passed=$((passed + 1))
    printf "ok    %-26s expected %-4s  %s\n" "$name" "$wanted" "$summary"
  else
    failed=$((failed + 1))
    printf "WRONG %-26s expected %-4s  exit %d  %s\n" "$name" "$wanted" "$status" "$summary"
  fi
}

# The log of a case must also name what the case was built to show.
# reason NAME TEXT
reason() {
  local name=$1 text=$2
  if ! grep -q -- "$text" "$out/$name.log"; then
    failed=$((failed + 1))
    printf "WRONG %-26s failed without '%s'\n" "$name" "$text"
  fi
}

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
expect pass slvt_good      python3 scripts/slvt_share.py $cases/slvt_good.v $cases/slvt_partition.v
expect fail slvt_bad       python3 scripts/slvt_share.py $cases/slvt_bad.v
expect fail slvt_unknown   python3 scripts/slvt_share.py $cases/slvt_unknown.v
expect fail slvt_copies    python3 scripts/slvt_share.py $cases/slvt_good.v $cases/slvt_partition.v:3
expect fail slvt_missing   python3 scripts/slvt_share.py $cases/no_such_netlist.v

# ----------------------------------------------------------------------------
# Power sources against the grid's bumps
# ----------------------------------------------------------------------------
bumps=$cases/bumps_config.toml
expect pass bumps_good     python3 scripts/check_bumps.py $bumps $cases/bumps_same.toml
expect fail bumps_moved    python3 scripts/check_bumps.py $bumps $cases/bumps_moved.toml
reason bumps_moved "VDD point 1"
expect fail bumps_fewer    python3 scripts/check_bumps.py $bumps $cases/bumps_fewer.toml
expect fail bumps_missing  python3 scripts/check_bumps.py $bumps $cases/no_such_bumps.toml

# ----------------------------------------------------------------------------
# Clock cells and IR drop sum
# ----------------------------------------------------------------------------
clock_cells=(env CLOCK_CELLS_NETLIST=$cases/ir_clock_tree.v CLOCK_CELLS_TOP=ir_clock_tree)
clock_cells_sta=(sta -no_init -no_splash -exit scripts/clock_cells.tcl)
expect pass clock_cells_good     "${clock_cells[@]}" CLOCK_CELLS_SDC=$cases/ir_clock_tree.sdc \
  CLOCK_CELLS_OUT=$out/clock_cells.txt "${clock_cells_sta[@]}"
reason      clock_cells_good     "6 cells on the clock network of core_clk axi_clk"
if ! cmp -s $cases/ir_engine_clocks.txt "$out/clock_cells.txt"; then
  failed=$((failed + 1))
  echo "WRONG clock_cells_good           list differs from $cases/ir_engine_clocks.txt"
fi
expect fail clock_cells_no_clock "${clock_cells[@]}" CLOCK_CELLS_SDC=/dev/null \
  CLOCK_CELLS_OUT=$out/clock_cells_none.txt "${clock_cells_sta[@]}"
reason      clock_cells_no_clock "defines no clock"

clocks=(--clock-list $cases/ir_engine_clocks.txt $cases/ir_partition_clocks.txt)
ir_engine=$cases/ir_engine_vdd.csv
: > "$out/clocks_empty.txt"
{ cat $cases/ir_partition_clocks.txt; echo clkbuf_3_7__f_clk; } > "$out/clocks_unsolved.txt"
expect pass ir_good        python3 scripts/ir_sum.py --supply 0.7 "${clocks[@]}" --rail VDD $ir_engine $cases/ir_partition_vdd.csv
expect fail ir_bad_cell    python3 scripts/ir_sum.py --supply 0.7 "${clocks[@]}" --rail VDD $ir_engine $cases/ir_partition_vdd_bad_cell.csv
expect fail ir_bad_clock   python3 scripts/ir_sum.py --supply 0.7 "${clocks[@]}" --rail VDD $ir_engine $cases/ir_partition_vdd_bad_clock.csv
expect fail ir_bad_header  python3 scripts/ir_sum.py --supply 0.7 "${clocks[@]}" --rail VDD $ir_engine $cases/ir_partition_vdd_bad_header.csv
expect fail ir_bad_supply  python3 scripts/ir_sum.py --supply 0.63 "${clocks[@]}" --rail VDD $ir_engine $cases/ir_partition_vdd.csv
# partition_clk_feed, outside the old name pattern, at 2.0% drop
expect fail ir_clock_feed  python3 scripts/ir_sum.py --supply 0.7 "${clocks[@]}" \
  --rail VDD $cases/ir_engine_vdd_clock_feed.csv $cases/ir_partition_vdd.csv
reason      ir_clock_feed  "1 engine clock cells over 1.6%, worst 2.000% at partition_clk_feed"
expect fail ir_no_list     python3 scripts/ir_sum.py --supply 0.7 --rail VDD $ir_engine $cases/ir_partition_vdd.csv
reason      ir_no_list     "required: --clock-list"
expect fail ir_empty_list  python3 scripts/ir_sum.py --supply 0.7 --clock-list $cases/ir_engine_clocks.txt "$out/clocks_empty.txt" \
  --rail VDD $ir_engine $cases/ir_partition_vdd.csv
reason      ir_empty_list  "lists no partition clock cell"
expect fail ir_missing_list python3 scripts/ir_sum.py --supply 0.7 --clock-list $out/no_such_list.txt $cases/ir_partition_clocks.txt \
  --rail VDD $ir_engine $cases/ir_partition_vdd.csv
reason      ir_missing_list "cannot read $out/no_such_list.txt"
expect fail ir_unsolved    python3 scripts/ir_sum.py --supply 0.7 --clock-list $cases/ir_engine_clocks.txt "$out/clocks_unsolved.txt" \
  --rail VDD $ir_engine $cases/ir_partition_vdd.csv
reason      ir_unsolved    "1 listed partition clock cells have no row"

# ----------------------------------------------------------------------------
# Scan flush
# ----------------------------------------------------------------------------
expect pass scan_good       scripts/scan_flush.sh -o $out/scan_good scan_case 2 $cases/scan_good.v
expect fail scan_bad        scripts/scan_flush.sh -o $out/scan_bad scan_case 2 $cases/scan_bad.v
expect fail scan_bad_enable scripts/scan_flush.sh -o $out/scan_bad_enable scan_case 2 $cases/scan_bad_enable.v

# ----------------------------------------------------------------------------
# Floorplan and keep-out
# ----------------------------------------------------------------------------
# One M2 wire crosses the keep-out of an otherwise empty partition outline.
expect fail keepout_wire env CHECK_DEF=$cases/keepout_wire.def FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
reason      keepout_wire "keep-out holds 1 signal wire shapes"

# An engine outline whose event valid pin stands on the west edge.
expect fail engine_pin_side env CHECK_DEF=$cases/engine_pin_side.def FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
reason      engine_pin_side "evt_valid on the west edge, east expected"

# ----------------------------------------------------------------------------
# Clock tree slew
# ----------------------------------------------------------------------------
expect fail slew_missing env CLOCK_SLEW_ODB=$out/no_such.odb CLOCK_SLEW_SDC=$out/no_such.sdc CLOCK_SLEW_LIMIT=150 \
  CLOCK_SLEW_CORNERS=slow openroad -no_init -no_splash -exit scripts/clock_slew.tcl

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# A top with two copies of a small gated block, each level with its own SPEF.
flat=(env FLAT_ENGINE_TOP=flat_top FLAT_PARTITION_TOP=flat_block FLAT_VT=RVT FLAT_MODE=func
      FLAT_ENGINE_NETLIST=$cases/flat_top.v FLAT_PARTITION_NETLIST=$cases/flat_block.v
      FLAT_ENGINE_SPEF=$cases/flat_top.spef FLAT_PARTITION_SPEF=$cases/flat_block.spef
      FLAT_SDC=$cases/flat_func.sdc)
flat_sta=(sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl)
grep -v data_out $cases/flat_func.sdc > "$out/flat_no_output_delay.sdc"
# The top's parasitics without the net from the input buffer to the launch flop
sed '/^\*D_NET data_in_buf /,/^\*END/d' $cases/flat_top.spef > "$out/flat_top_no_net.spef"
# The block's input port net d made 20 kohm and 50 fF, so that only the block's
# half of a net that crosses the boundary breaks setup
sed '/^\*D_NET d /,/^\*END/{s/^1 d u_in_buf:A 20.0$/1 d u_in_buf:A 20000.0/;s/^2 u_in_buf:A 0.25$/2 u_in_buf:A 50.0/}' \
  $cases/flat_block.spef > "$out/flat_block_heavy_port.spef"

# Per-corner parasitics named as the sign-off command names them; the fast
# corner's file is left out of the second set.
mkdir -p "$out/flat_corner"
cp $cases/flat_top.spef "$out/flat_corner/top_SS.spef"
cp $cases/flat_top.spef "$out/flat_corner/top_FF.spef"
cp $cases/flat_top.spef "$out/flat_corner/slow_only_SS.spef"

expect pass flat_good_slow     "${flat[@]}" FLAT_CORNER=slow "${flat_sta[@]}"
reason      flat_good_slow     "2 unannotated drivers without a net or a load set aside"
expect pass flat_good_fast     "${flat[@]}" FLAT_CORNER=fast "${flat_sta[@]}"
expect pass flat_good_shift    "${flat[@]}" FLAT_CORNER=fast FLAT_MODE=scan_shift FLAT_SDC=$cases/flat_scan_shift.sdc "${flat_sta[@]}"
reason      flat_good_shift    "SE held at 0 on 2 clock gates"
# Read as func, the shift constraints keep SE at 1 and the gated flops lose their clock.
expect fail flat_gate_held     "${flat[@]}" FLAT_CORNER=fast FLAT_SDC=$cases/flat_scan_shift.sdc "${flat_sta[@]}"
reason      flat_gate_held     "2 register clock pins get no core_clk edge"
expect fail flat_heavy_net     "${flat[@]}" FLAT_CORNER=slow FLAT_PARTITION_SPEF=$cases/flat_block_heavy.spef "${flat_sta[@]}"
reason      flat_heavy_net     "FAIL setup slack"
expect fail flat_heavy_port    "${flat[@]}" FLAT_CORNER=slow FLAT_PARTITION_SPEF=$out/flat_block_heavy_port.spef "${flat_sta[@]}"
reason      flat_heavy_port    "FAIL setup slack"
expect fail flat_copy_no_spef  "${flat[@]}" FLAT_CORNER=fast FLAT_PARTITION_SPEF=u_block0=$cases/flat_block.spef "${flat_sta[@]}"
reason      flat_copy_no_spef  "u_block1/u_first/QN"
expect fail flat_net_no_spef   "${flat[@]}" FLAT_CORNER=slow FLAT_ENGINE_SPEF=$out/flat_top_no_net.spef "${flat_sta[@]}"
reason      flat_net_no_spef   "u_in_buf/Y"
expect fail flat_wrong_spef    "${flat[@]}" FLAT_CORNER=fast FLAT_ENGINE_SPEF=$cases/flat_block.spef "${flat_sta[@]}"
reason      flat_wrong_spef    "does not match the netlist"
expect fail flat_missing_spef  "${flat[@]}" FLAT_CORNER=slow FLAT_ENGINE_SPEF=$out/no_such.spef "${flat_sta[@]}"
reason      flat_missing_spef  "cannot read $out/no_such.spef"
expect pass flat_corner_spef   "${flat[@]}" FLAT_CORNER=fast FLAT_ENGINE_SPEF=$out/flat_corner/top_%c.spef "${flat_sta[@]}"
reason      flat_corner_spef   "parasitics: $out/flat_corner/top_FF.spef at the top"
expect fail flat_corner_missing "${flat[@]}" FLAT_CORNER=fast FLAT_ENGINE_SPEF=$out/flat_corner/slow_only_%c.spef "${flat_sta[@]}"
reason      flat_corner_missing "cannot read $out/flat_corner/slow_only_FF.spef"
expect fail flat_corner_unnamed "${flat[@]}" FLAT_CORNER=fast FLAT_SPEF_NAMES=slow=SS "${flat_sta[@]}"
reason      flat_corner_unnamed "gives no name for corner fast"
expect fail flat_unlinked      "${flat[@]}" FLAT_CORNER=slow FLAT_VT=LVT "${flat_sta[@]}"
reason      flat_unlinked      "have no cell view"
expect fail flat_unconstrained "${flat[@]}" FLAT_CORNER=slow FLAT_SDC=$out/flat_no_output_delay.sdc "${flat_sta[@]}"
reason      flat_unconstrained "unconstrained endpoint"

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# The bad copy has the reset of s_axi_bvalid removed.
mutant=$out/fourstate_mutant
mkdir -p "$mutant"
cp -r rtl models "$mutant"/
sed -i -f $cases/fourstate_no_reset.sed "$mutant/rtl/engine/rse_axi_slave.sv"
if cmp -s rtl/engine/rse_axi_slave.sv "$mutant/rtl/engine/rse_axi_slave.sv"; then
  failed=$((failed + 1))
  echo "WRONG fourstate_no_reset           the reset line was not found, so the copy is unchanged"
else
  expect pass fourstate_good     scripts/fourstate_sim.sh --yosys -o $out/fourstate_good
  expect fail fourstate_no_reset scripts/fourstate_sim.sh --yosys -o $out/fourstate_no_reset "$mutant"
  if ! grep -q "unknown: s_axi_bvalid" "$out/fourstate_no_reset.log"; then
    failed=$((failed + 1))
    echo "WRONG fourstate_no_reset           failed without an unknown s_axi_bvalid"
  fi
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

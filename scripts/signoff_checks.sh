#!/usr/bin/env bash
# ============================================================================
# signoff_checks.sh : own checks on both levels' final layouts
# ============================================================================
# Usage: scripts/signoff_checks.sh [partition|engine]...
# SIGNOFF_PARTITION_OUT and SIGNOFF_ENGINE_OUT name the sign-off run folders
# to read, when a run was made with its own --out.
# Each check runs even when an earlier one failed. A missing input fails the
# check that needs it.
set -u -o pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
cd "$repo" || exit 1
out=build/checks/signoff
mkdir -p "$out"
THREADS=${THREADS:-8}
levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(partition engine)
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf "PASS  %-22s %s\n" "$name" "$(grep -E '(PASS|FAIL)' "$out/$name.log" | tail -1)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf "FAIL  %-22s %s\n" "$name" "$(grep -E 'FAIL' "$out/$name.log" | tail -1)"
  fi
}

wanted() {
  local level
  for level in "${levels[@]}"; do
    [ "$level" = "$1" ] && return 0
  done
  return 1
}

partition=build/partition
engine=build/engine
signoff_partition=${SIGNOFF_PARTITION_OUT:-build/signoff/partition}
signoff_engine=${SIGNOFF_ENGINE_OUT:-build/signoff/engine}

# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------
if wanted partition; then
  check partition_floorplan env CHECK_ODB=$partition/final.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
  check partition_scan      scripts/scan_flush.sh -o $out/scan_partition rse_partition 4 $partition/final.v
  check partition_slvt      python3 scripts/slvt_share.py $partition/final.v
fi

# ----------------------------------------------------------------------------
# Engine and both levels
# ----------------------------------------------------------------------------
if wanted engine; then
  check engine_floorplan    env CHECK_ODB=$engine/final.odb \
    openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
  check engine_scan         scripts/scan_flush.sh -o $out/scan_engine rse_engine 20 \
    $engine/final.v $partition/final.v
  check engine_slvt         python3 scripts/slvt_share.py $engine/final.v $partition/final.v:4
  check fourstate           scripts/fourstate_sim.sh --yosys -o $out/fourstate

  # The clock cells come from the timer's clock network on the netlist that
  # the sign-off run wrote. Old lists are removed first, so that a failed
  # writer also fails the IR sum.
  rm -f $out/clock_cells_engine.txt $out/clock_cells_partition.txt
  check engine_clock_cells  env CLOCK_CELLS_NETLIST=$signoff_engine/layout/final.v CLOCK_CELLS_TOP=rse_engine \
    CLOCK_CELLS_SDC=flow/engine/engine_func.sdc CLOCK_CELLS_OUT=$out/clock_cells_engine.txt \
    sta -no_init -no_splash -exit scripts/clock_cells.tcl
  check partition_clock_cells env CLOCK_CELLS_NETLIST=$signoff_partition/layout/final.v CLOCK_CELLS_TOP=rse_partition \
    CLOCK_CELLS_SDC=flow/partition/partition_func.sdc CLOCK_CELLS_OUT=$out/clock_cells_partition.txt \
    sta -no_init -no_splash -exit scripts/clock_cells.tcl
  check ir_sum              python3 scripts/ir_sum.py --supply 0.7 \
    --clock-list $out/clock_cells_engine.txt $out/clock_cells_partition.txt \
    --rail VDD $signoff_engine/ir/VDD.voltage.csv $signoff_partition/ir/VDD.voltage.csv \
    --rail VSS $signoff_engine/ir/VSS.voltage.csv $signoff_partition/ir/VSS.voltage.csv
  check flat_timing         make --no-print-directory THREADS="$THREADS" flat-timing \
    FLAT_OUT=$out/flat_timing \
    FLAT_ENGINE_NETLIST=$signoff_engine/layout/final.v \
    FLAT_PARTITION_NETLIST=$signoff_partition/layout/final.v \
    FLAT_ENGINE_SPEF=$signoff_engine/parasitics/%c.spef \
    FLAT_PARTITION_SPEF=$signoff_partition/parasitics/%c.spef
fi

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "signoff checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

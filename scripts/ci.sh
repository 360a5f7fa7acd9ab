#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration checks, both levels
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=build/ci
RESULTS=$OUT/results.txt
mkdir -p "$OUT"
: > "$RESULTS"

step() {
  local name=$1
  shift
  if "$@" > "$OUT/$name.log" 2>&1; then
    echo "PASS $name" | tee -a "$RESULTS"
  else
    echo "FAIL $name" | tee -a "$RESULTS"
    echo "  log: $OUT/$name.log"
    tail -20 "$OUT/$name.log" | sed 's/^/  /'
  fi
}

# A signoff run exits 0 on OPEN and PARTIAL, so the verdict line is read too.
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" && ! grep -q "^SIGNOFF \(FAIL\|ERROR\)" "$0"' \
    "$OUT/$name.log" "$@"
}

# ----------------------------------------------------------------------------
# Lock and configurations
# ----------------------------------------------------------------------------
step lock                signoff lock
step validate            make --no-print-directory validate

# ----------------------------------------------------------------------------
# Partition flow to placement, engine floorplan and early sign-off
# ----------------------------------------------------------------------------
flow_group() {
  step partition_place     make --no-print-directory THREADS="$THREADS" partition-place
  step partition_check     make --no-print-directory THREADS="$THREADS" partition-check
  signoff_step partition_early signoff/partition.toml --early build/partition/placed.odb --out "$OUT/signoff_partition_early"
  step partition_views     make --no-print-directory THREADS="$THREADS" partition-views
  step engine_floorplan    make --no-print-directory THREADS="$THREADS" engine-floorplan
  signoff_step engine_early signoff/engine.toml --early build/engine/synth.v --out "$OUT/signoff_engine_early"
}

# ----------------------------------------------------------------------------
# Function, own checks and mutants, both levels
# ----------------------------------------------------------------------------
# The own checks are each seen to fail on a bad input in the self-test.
rtl_group() {
  signoff_step partition_function signoff/partition.toml --only lock,design,bench,coverage -j "$THREADS" --out "$OUT/signoff_partition_function"
  signoff_step engine_function    signoff/engine.toml    --only lock,design,bench,coverage -j "$THREADS" --out "$OUT/signoff_engine_function"
  step selftest            bash scripts/selftest.sh
  signoff_step partition_mutants signoff/partition.toml --only mutants -j "$THREADS" --out "$OUT/signoff_partition_mutants"
  signoff_step engine_mutants    signoff/engine.toml    --only mutants -j "$THREADS" --out "$OUT/signoff_engine_mutants"
}

# The two groups share no files, so they run side by side, each with THREADS.
flow_group > "$OUT/flow_group.out" 2>&1 &
flow_pid=$!
rtl_group > "$OUT/rtl_group.out" 2>&1 &
rtl_pid=$!
wait $flow_pid || true
wait $rtl_pid || true
cat "$OUT/flow_group.out" "$OUT/rtl_group.out"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
passed=$(grep -c "^PASS " "$RESULTS" || true)
failed=$(grep -c "^FAIL " "$RESULTS" || true)
expected=13
if [ $((passed + failed)) -ne $expected ]; then
  echo "ci: $((passed + failed)) of $expected steps reported"
  failed=$((failed + expected - passed - failed))
fi
echo
grep "^FAIL " "$RESULTS" | sed 's/^FAIL /failed: /'
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

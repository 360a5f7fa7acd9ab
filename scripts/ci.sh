#!/usr/bin/env bash
# ============================================================================
# ci.sh : continuous-integration checks, both levels
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "$OUT/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (log: $OUT/$name.log)"
    tail -20 "$OUT/$name.log"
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
# Function, both levels
# ----------------------------------------------------------------------------
signoff_step partition_function signoff/partition.toml --only lock,design,bench,coverage -j "$THREADS" --out "$OUT/signoff_partition_function"
signoff_step engine_function    signoff/engine.toml    --only lock,design,bench,coverage -j "$THREADS" --out "$OUT/signoff_engine_function"

# ----------------------------------------------------------------------------
# Partition flow to placement, early sign-off and floorplan check
# ----------------------------------------------------------------------------
step partition_place     make --no-print-directory THREADS="$THREADS" partition-place
step partition_check     make --no-print-directory THREADS="$THREADS" partition-check
signoff_step partition_early signoff/partition.toml --early build/partition/placed.odb --out "$OUT/signoff_partition_early"

# ----------------------------------------------------------------------------
# Engine synthesis, floorplan and early sign-off
# ----------------------------------------------------------------------------
step partition_views     make --no-print-directory THREADS="$THREADS" partition-views
step engine_floorplan    make --no-print-directory THREADS="$THREADS" engine-floorplan
signoff_step engine_early signoff/engine.toml --early build/engine/synth.v --out "$OUT/signoff_engine_early"

# ----------------------------------------------------------------------------
# The project's own checks, each seen to fail on a bad input
# ----------------------------------------------------------------------------
step selftest            bash scripts/selftest.sh

# ----------------------------------------------------------------------------
# Mutants, both levels
# ----------------------------------------------------------------------------
signoff_step partition_mutants signoff/partition.toml --only mutants -j "$THREADS" --out "$OUT/signoff_partition_mutants"
signoff_step engine_mutants    signoff/engine.toml    --only mutants -j "$THREADS" --out "$OUT/signoff_engine_mutants"

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

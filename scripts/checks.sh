#!/usr/bin/env bash
# Runs the checks of every landing and counts them; any failure fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/checks
mkdir -p "$LOG_DIR"
rm -f "$LOG_DIR"/*.status
export PNR_THREADS=${PNR_THREADS:-4}

# A sign-off run passes here only on its verdict line, never on its exit code alone.
signoff_partial() {
  local config=$1
  shift
  signoff run "$config" "$@" 2>&1 | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PARTIAL'
}

run_check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    echo "PASS $((SECONDS - start))" > "$LOG_DIR/$name.status"
  else
    echo "FAIL $((SECONDS - start))" > "$LOG_DIR/$name.status"
  fi
}

# FUNCTION
# Testbench, design rules, mutants and coverage of each level, side by side.
for level in order_slice xbar quad_xbar; do
  run_check "function_$level" signoff_partial "signoff/$level.toml" \
    --only lock,design,bench,mutants,coverage -j 3 --out "build/signoff/$level.function" &
done

# LAYOUT THROUGH PLACEMENT
# Synthesis of every level, then the slice through global placement, scan
# stitching and detailed placement; each step runs only if the one before it
# passed.
layout_checks() {
  run_check synthesis make synth || return
  grep -q PASS "$LOG_DIR/synthesis.status" || return
  run_check place_order_slice make place LEVEL=order_slice
  grep -q PASS "$LOG_DIR/place_order_slice.status" || return
  run_check equivalence_order_slice make equivalence-placed LEVEL=order_slice PLACED_STAGE=6_detail_place
  run_check floorplan_order_slice make check_floorplan LEVEL=order_slice
  run_check early_order_slice signoff_partial signoff/order_slice.toml \
    --early build/order_slice/6_detail_place.def --out build/signoff/order_slice.early
  run_check early_xbar signoff_partial signoff/xbar.toml \
    --early build/xbar/synth/xbar.v --out build/signoff/xbar.early
  run_check early_quad_xbar signoff_partial signoff/quad_xbar.toml \
    --early build/quad_xbar/synth/quad_xbar.v --out build/signoff/quad_xbar.early
}
layout_checks
run_check handoff_compare_cases make handoff-compare-cases
run_check compare_builds_cases make compare-builds-cases
wait

# SUMMARY
expected="function_order_slice function_xbar function_quad_xbar synthesis place_order_slice
  equivalence_order_slice floorplan_order_slice early_order_slice early_xbar early_quad_xbar
  handoff_compare_cases compare_builds_cases"
passed=0
failed=0
for name in $expected; do
  if [ -f "$LOG_DIR/$name.status" ]; then
    read -r verdict seconds < "$LOG_DIR/$name.status"
  else
    verdict=FAIL
    seconds=0
    echo "not run" > "$LOG_DIR/$name.log"
  fi
  echo "$verdict $name ($seconds s)"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 8 "$LOG_DIR/$name.log" | sed 's/^/    /'
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Rebuilds every level to GDS, signs each off in turn and runs the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/checks/signoff
mkdir -p "$LOG_DIR"
rm -f "$LOG_DIR"/*.status

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    echo "PASS $((SECONDS - start))" > "$LOG_DIR/$name.status"
  else
    echo "FAIL $((SECONDS - start))" > "$LOG_DIR/$name.status"
  fi
  echo "$(cut -d' ' -f1 "$LOG_DIR/$name.status") $name"
}

# Only the verdict line SIGNOFF PASS passes a level. Each run compares its
# figures with runs/signoff.csv; RECORD=1 writes them there instead, for a
# run whose figures are to be committed.
signoff_level() {
  signoff run "signoff/$1.toml" ${RECORD:+--record} 2>&1 | tee /dev/stderr | tail -n 1 \
    | grep -q '^SIGNOFF PASS'
}

# LAYOUT
# Partitions first, so the top reads their views and GDS.
step layout make layout
if ! grep -q PASS "$LOG_DIR/layout.status"; then
  echo "layout failed: nothing to sign off"
  exit 1
fi

# SIGN-OFF
# One level at a time. The top's drop analysis takes each partition's power
# from that partition's own run, so the partitions go first.
for level in order_slice xbar quad_xbar; do
  step "signoff_$level" signoff_level "$level"
done

# OWN CHECKS
step own_checks make -k own-checks
step r5 make -k r5

# SUMMARY
failed=0
for name in layout signoff_order_slice signoff_xbar signoff_quad_xbar own_checks r5; do
  read -r verdict seconds < "$LOG_DIR/$name.status"
  echo "$verdict $name ($seconds s)"
  [ "$verdict" = PASS ] || failed=$((failed + 1))
done
echo "$failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Rebuilds every level of both steppings to GDS, signs each off and runs the project's own checks.
set -uo pipefail
cd "$(dirname "$0")/.."

LOG_DIR=build/checks/signoff
mkdir -p "$LOG_DIR"
rm -f "$LOG_DIR"/*.status
STEPS=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  STEPS+=("$name")
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    echo "PASS $((SECONDS - start))" > "$LOG_DIR/$name.status"
  else
    echo "FAIL $((SECONDS - start))" > "$LOG_DIR/$name.status"
  fi
  echo "$(cut -d' ' -f1 "$LOG_DIR/$name.status") $name"
}

passed() {
  grep -q '^PASS' "$LOG_DIR/$1.status"
}

# Only the verdict line SIGNOFF PASS passes a configuration. Each run compares
# its figures with runs/signoff.csv; RECORD=1 writes them there instead, for a
# run whose figures are to be committed, and RELEASE=1 applies the release bars.
signoff_config() {
  local config=$1 cores=$2
  signoff run "signoff/$config.toml" -j "$cores" ${RECORD:+--record} ${RELEASE:+--release} 2>&1 \
    | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF PASS'
}

# Two configurations side by side, each on half the cores.
signoff_pair() {
  step "signoff_$1" signoff_config "$1" 7 &
  step "signoff_$2" signoff_config "$2" 7 &
  wait
  STEPS+=("signoff_$1" "signoff_$2")
}

# LAYOUT
# The partitions are built side by side, then the top from their views.
step layout make -j2 layout
if ! passed layout; then
  echo "layout failed: nothing to sign off"
  exit 1
fi

# SIGN-OFF
# The top's drop analysis takes each partition's power from that partition's
# own run, so the partitions go first.
signoff_pair order_slice xbar
step signoff_quad_xbar signoff_config quad_xbar 14

# OWN CHECKS
step own_checks make -k own-checks
step r5 make -k r5

# SUMMARY
failed=0
for name in $(printf '%s\n' "${STEPS[@]}" | awk '!seen[$0]++'); do
  read -r verdict seconds < "$LOG_DIR/$name.status"
  echo "$verdict $name ($seconds s)"
  [ "$verdict" = PASS ] || failed=$((failed + 1))
done
echo "$failed failed"
[ "$failed" -eq 0 ]

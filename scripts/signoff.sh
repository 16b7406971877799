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

# A chain of sign-off runs: the partitions side by side, then the top, whose
# drop analysis takes each partition's power from that partition's own run.
# $1 suffix of the configurations ("" or _s2), $2 cores a partition, $3 cores
# for the top.
signoff_chain() {
  local suffix=$1 part_cores=$2 top_cores=$3
  step "signoff_order_slice$suffix" signoff_config "order_slice$suffix" "$part_cores" &
  step "signoff_xbar$suffix" signoff_config "xbar$suffix" "$part_cores" &
  wait
  step "signoff_quad_xbar$suffix" signoff_config "quad_xbar$suffix" "$top_cores"
}

# LAYOUT
# The partitions are built side by side, then the top from their views.
step layout make -j2 layout
if ! passed layout; then
  echo "layout failed: nothing to sign off"
  exit 1
fi

# FIRST STEPPING, AND THE SECOND BY ECO
# The first stepping is signed off, then its own checks and the R5 run,
# while the ECO makes the second from its routed databases (partitions first,
# then the top from their new views); the second stepping is then signed off
# the same way, and its own checks and the ECO count follow.
(
  signoff_chain "" 4 8
  step own_checks make -k own-checks
  step r5 make -k r5
) &
(
  step eco make -j2 eco
  if passed eco; then
    signoff_chain _s2 3 6
    step own_checks_s2 make -k own-checks-s2
    step eco_count make -k eco-count
  else
    echo "the second stepping's ECO failed: it is not signed off"
  fi
) &
wait
STEPS+=(eco)
for level in order_slice xbar quad_xbar; do
  STEPS+=("signoff_$level" "signoff_${level}_s2")
done
STEPS+=(own_checks r5 own_checks_s2 eco_count)

# VIEWS
# The hand-off of both steppings, each mode and corner a session, then its
# read-back held to the sign-off runs' figures.
step handoff make -k -j6 handoff
STEPS+=(handoff_compare)
if passed handoff; then
  step handoff_compare make handoff-compare
fi

# SUMMARY
# A step that never ran has no status, and counts as failed.
failed=0
for name in $(printf '%s\n' "${STEPS[@]}" | awk '!seen[$0]++'); do
  if [ ! -f "$LOG_DIR/$name.status" ]; then
    echo "FAIL $name (not run)"
    failed=$((failed + 1))
    continue
  fi
  read -r verdict seconds < "$LOG_DIR/$name.status"
  echo "$verdict $name ($seconds s)"
  [ "$verdict" = PASS ] || failed=$((failed + 1))
done
echo "$failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Every level from its sources to GDS, then the sign-off command and the project's own checks on the results.
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/signoff_logs
mkdir -p "$log_dir"
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name, log $log_dir/$name.log"
    tail -n 15 "$log_dir/$name.log"
  fi
}

# layouts
step lane_layout make lane-final lane-abstract THREADS="$threads"
step top_layout make sju-final THREADS="$threads"

# sign-off of each level, the lane first since the top's check of levels reads its verdict
step lane_signoff signoff run signoff/mayfly_lane.toml --record -j "$threads"
step top_signoff signoff run signoff/mayfly_sju.toml --record -j "$threads"

# the project's own checks
step lane_floorplan make lane-check
step top_floorplan make sju-check
step flat_timing make flat-timing
step ir_scaled make ir-scaled
step scan_shift make scan-shift
step bist_gates make bist-gates
step four_state make four-state
step hresetn_assert make hresetn-assert
step latency env BUILD=build/signoff_logs/bench scripts/run_bench.sh --latency

for name in lane_signoff top_signoff; do
  grep -E "^SIGNOFF" "$log_dir/$name.log" | sed "s/^/$name: /"
done
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

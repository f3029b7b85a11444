#!/usr/bin/env bash
# checks of every landing: function at both levels, the lane through global placement, early sign-off of both levels
set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

record() {
  local name=$1
  local status=$2
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status), log $log_dir/$name.log"
    tail -n 25 "$log_dir/$name.log"
  fi
}

# Three chains run side by side with the function checks of both levels: the lane flow, the top's synthesis
# and the bench runs. Run in one chain, as before, they took 20 of 22.6 minutes on this machine's 15 cores, and
# the top's function checks at three jobs 22.6 (CI of commit 654c15e); the function checks now get four and five
# jobs, the lane flow four threads.
signoff run signoff/mayfly_lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_lane_function > "$log_dir/lane_function.log" 2>&1 &
lane_function=$!
signoff run signoff/mayfly_sju.toml --only lock,design,bench,coverage,mutants -j 5 --out build/signoff/ci_top_function > "$log_dir/top_function.log" 2>&1 &
top_function=$!

# each chain writes its results to a file of its own, read back in order below
chain() {
  local file=$1
  shift
  : > "$file"
  for name in "$@"; do
    "step_$name" > "$log_dir/$name.log" 2>&1
    echo "$name $?" >> "$file"
  done
}
# lane through global placement, with its own floorplan, scan and library checks; then its constraints and taps
step_lane_flow() { make ci-lane THREADS="$threads"; }
step_lane_early() { signoff run signoff/mayfly_lane.toml --early build/mayfly_lane/4_1_global_place.odb --out build/signoff/ci_lane_early; }
# the top's synthesis, then its constraints before routing
step_top_synthesis() { make sju-synth THREADS="$threads"; }
step_top_early() { signoff run signoff/mayfly_sju.toml --early build/mayfly_sju/1_synth.v --out build/signoff/ci_top_early; }
# mask read to first result, the project's own test; every bench run, including those beyond sign-off's twelve;
# no control output unknown after reset, four-state; an asynchronous hresetn assertion over a write
step_latency() { env BUILD=build/ci/bench scripts/run_bench.sh --latency; }
step_bench() { env BUILD=build/ci/bench scripts/run_bench.sh; }
step_four_state() { make four-state; }
step_hresetn() { make hresetn-assert; }

chain "$log_dir/chain_lane.txt" lane_flow lane_early &
lane_chain=$!
chain "$log_dir/chain_top.txt" top_synthesis top_early &
top_chain=$!
chain "$log_dir/chain_bench.txt" latency bench four_state hresetn &
bench_chain=$!
wait $lane_chain $top_chain $bench_chain

# every step must have reported: a chain that stopped early fails its missing steps
for chain_file in chain_lane:lane_flow,lane_early chain_top:top_synthesis,top_early chain_bench:latency,bench,four_state,hresetn; do
  file=$log_dir/${chain_file%%:*}.txt
  for name in $(echo "${chain_file#*:}" | tr ',' ' '); do
    echo "== $name"
    status=$(awk -v n="$name" '$1 == n {print $2}' "$file" 2>/dev/null)
    record "$name" "${status:-1}"
  done
done

wait $lane_function
record lane_function $?
wait $top_function
record top_function $?

for name in lane_function top_function lane_early top_early; do
  grep -E "^(PASS|FAIL|OPEN)|^SIGNOFF" "$log_dir/$name.log" | sed "s/^/$name: /"
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]

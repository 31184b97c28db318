#!/bin/bash
# Build the testbench once and run its tests
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
runs=(
  "+test=workload"
  "+test=eig_compare"
  "+test=angle_range"
  "+test=snapshot_gaps"
  "+test=framing"
  "+test=apb_reset"
  "+test=backpressure"
  "+test=config_mid_bin"
  "+test=snapshot_limits"
  "+test=bin_order"
  "+test=apb_reset_alone"
  "+test=half_amplitude"
  "+test=drop_saturation"
)
period_ns=${BENCH_PERIOD_NS:-1.0}
clock_args="+period_ns=$period_ns${BENCH_APB_PERIOD_NS:+ +apb_period_ns=$BENCH_APB_PERIOD_NS}"

simulator=verilator
if [ "${1:-}" = "--sim" ]; then
  simulator=sim
  shift
fi
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

# collect the design files from design.json, then the macro models and the bench
mkdir -p "$build"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$build/files.f" || exit 1
cat tb/bfe_tb.f >> "$build/files.f"

start=$(date +%s)
if [ "$simulator" = verilator ]; then
  echo "building the testbench with Verilator"
  rm -rf "$build/obj"
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module bfe_tb -Mdir "$build/obj" -o bench \
      -f "$build/files.f" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
else
  hook=tools/simulate.sh
  if [ ! -x "$hook" ]; then
    echo "the four-state runs need $hook, which takes a file list, the top module and plusargs"
    exit 1
  fi
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/${name//[=,]/_}.log"
  run_start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$build/obj/bench" $run $clock_args > "$log" 2>&1
  else
    "$hook" "$build/files.f" bfe_tb $run $clock_args > "$log" 2>&1
  fi
  status=$?
  seconds=$(awk -v end="$(date +%s.%N)" -v begin="$run_start" 'BEGIN { print end - begin }')
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-24s pass  %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-24s FAIL  %6.1f s  (%s)\n' "$name" "$seconds" "$log"
    grep -m 5 'ERROR\|%Error' "$log" | sed 's/^/    /'
  fi
  grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | sed 's/^/    /'
done

echo "total $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/bash
# Testbench runs on a layout netlist
set -u
set -o pipefail

netlist=$1
build=$2
shift 2
runs=("$@")
threads=${THREADS:-4}
period_ns=1.0
run_limit=600

fail() {
  echo "netlist bench: FAIL: $*"
  exit 1
}

# inputs, read from the project copy in the current folder
[ -n "${VERILATE:-}" ] || fail "no build command in VERILATE"
[ -n "${LIBERTY:-}" ] || fail "no cell libraries in LIBERTY"
[ -n "${MACRO_MODELS:-}" ] || fail "no macro models in MACRO_MODELS"
[ ${#runs[@]} -gt 0 ] || fail "no runs given"
for file in "$netlist" design.json $LIBERTY $MACRO_MODELS; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$build" || fail "cannot make $build"
rm -f "$build"/test_*.log
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' > "$build/bench.f" \
  || fail "cannot read the bench files from design.json"
echo "netlist bench: netlist $netlist"

# Keep scan_en low in every run, because a shift would leave the netlist's flops apart from the RTL's registers.
if grep -nE '^\s*scan_en\s*(<?=)' $(cat "$build/bench.f"); then
  fail "the bench drives scan_en"
fi

# cell models
macros=()
for model in $MACRO_MODELS; do
  macros+=(--skip "$(basename "$model" .sv)")
done
python3 scripts/liberty_models.py --out "$build/cells.sv" --netlist "$netlist" "${macros[@]}" $LIBERTY \
  > "$build/models.log" || { tail -3 "$build/models.log"; fail "no model for some cells, see $build/models.log"; }
tail -1 "$build/models.log" | sed 's/^/netlist bench: /'

# Build without delays: the cell models hold no timing, and no SDF is read.
echo "netlist bench: building the testbench"
start=$(date +%s)
rm -rf "$build/obj"
if ! timeout $run_limit $VERILATE --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module bfe_tb -Mdir "$build/obj" -o bench \
    "$build/cells.sv" $MACRO_MODELS "$netlist" -f "$build/bench.f" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  fail "the build failed, see $build/build.log"
fi
echo "netlist bench: built in $(( $(date +%s) - start )) s"

# Run one test and write its verdict line
run_one() {
  local name=$1
  local log="$build/test_$name.log"
  local begin
  local status
  local seconds
  begin=$(date +%s.%N)
  timeout $run_limit "$build/obj/bench" +test=$name +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(awk -v end="$(date +%s.%N)" -v begin="$begin" 'BEGIN { print end - begin }')
  if [ $status -eq 0 ] && [ "$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)" = "BENCH PASS" ] \
      && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    printf 'test=%-19s pass  %6.1f s\n' "$name" "$seconds" > "$build/verdict_$name.txt"
  else
    {
      printf 'test=%-19s FAIL  %6.1f s  (%s)\n' "$name" "$seconds" "$log"
      [ $status -eq 124 ] && echo "    stopped after $run_limit s"
      grep -m 5 'ERROR\|%Error' "$log" | cut -c1-200 | sed 's/^/    /'
    } > "$build/verdict_$name.txt"
  fi
  cat "$build/verdict_$name.txt"
}

# Run the tests side by side, one a thread, since each run is single-threaded.
start=$(date +%s)
rm -f "$build"/verdict_*.txt
for name in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  run_one "$name" &
done
wait

# tally
passed=0
failed=0
for name in "${runs[@]}"; do
  if grep -q ' pass ' "$build/verdict_$name.txt" 2>/dev/null; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "total $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

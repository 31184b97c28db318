#!/usr/bin/env bash
# Front end unit tests
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FRONT_BUILD:-$root/build/front}
mode=${1:-all}
python=${PYTHON:-python3}
tests=("stream 11" "framing 12" "cap 13" "saturate 16" "reset 14" "hold 15" "clear 17")

# FRONT_TESTS picks some of them, as names and seeds ("clear 17")
if [ -n "${FRONT_TESTS:-}" ]; then
  tests=("$FRONT_TESTS")
fi
failures=0

mkdir -p "$out/logs"
cd "$root" || exit 1

file_list="$out/front_end.f"
cat > "$file_list" <<EOF
$root/rtl/bfe_pkg.sv
$root/rtl/bfe_clock_gate.sv
$root/tb/models/ICGx1_ASAP7_75t_L.sv
$root/rtl/sram_256x128.sv
$root/tb/models/fakeram_256x128.sv
$root/rtl/spec_input.sv
$root/rtl/accumulator.sv
$root/rtl/front_end.sv
$root/tests/unit/front_end_tb.sv
EOF

# check one log against the model
check_log() {
  local name=$1
  local log=$2
  local options=()
  if [ "$name" = stream ]; then
    options=(--require-gaps 8 --require-period --require-late-write)
  fi
  if "$python" "$root/tests/unit/check_front_end.py" "${options[@]}" "$log"; then
    echo "PASS $name ($log)"
  else
    echo "FAIL $name ($log)"
    failures=$((failures + 1))
  fi
}

# build and run with Verilator
run_verilator() {
  echo "== building with Verilator"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
      --x-assign unique --x-initial unique --top-module front_end_tb -f "$file_list" --Mdir "$out/verilator" -o front_end_tb \
      > "$out/logs/verilator_build.log" 2>&1; then
    echo "FAIL Verilator build, see $out/logs/verilator_build.log"
    failures=$((failures + 1))
    return
  fi
  for entry in "${tests[@]}"; do
    read -r name seed <<< "$entry"
    local log="$out/logs/verilator_$name.log"
    echo "== Verilator: $name, seed $seed, random start state"
    if ! "$out/verilator/front_end_tb" "+test=$name" "+seed=$seed" +verilator+rand+reset+2 \
        "+verilator+seed+$seed" > "$log" 2>&1; then
      echo "FAIL $name: simulation exited with an error, see $log"
      failures=$((failures + 1))
      continue
    fi
    check_log "$name" "$log"
  done
}

# run with the project's four-state simulator
# Its command comes from the tool settings, unless SIMULATOR gives one, and it must exit non-zero
# on an error.
run_simulator() {
  local simulator
  simulator=${SIMULATOR:-$(make -s --no-print-directory -f "$root/tools/tools.mk" -f - print-sim THREADS=4 \
    <<< 'print-sim: ; @echo $(SIM_CMD)' 2>/dev/null)}
  if [ -z "$simulator" ]; then
    echo "FAIL simulator run: no simulator command in the tool settings"
    failures=$((failures + 1))
    return
  fi
  for entry in "${tests[@]}"; do
    read -r name seed <<< "$entry"
    local log="$out/logs/simulator_$name.log"
    echo "== simulator: $name, seed $seed"
    if ! (cd "$out" && $simulator --top front_end_tb -f "$file_list" "+test=$name" "+seed=$seed") > "$log" 2>&1; then
      echo "FAIL $name: simulation exited with an error, see $log"
      failures=$((failures + 1))
      continue
    fi
    check_log "$name" "$log"
  done
}

# compare the two simulators' logs, which only a race in the bench or an unknown value would part
compare_logs() {
  local pattern='^(TEST|[RCWTHDEX]|CLEAR|COUNTERS|BUSY|GAP|FIGURE|END) '
  for entry in "${tests[@]}"; do
    read -r name seed <<< "$entry"
    if cmp -s <(grep -E "$pattern" "$out/logs/verilator_$name.log") \
              <(grep -E "$pattern" "$out/logs/simulator_$name.log"); then
      echo "PASS $name: both simulators logged the same run"
    else
      echo "FAIL $name: the simulators' logs differ"
      failures=$((failures + 1))
    fi
  done
}

case "$mode" in
  verilator) run_verilator ;;
  simulator) run_simulator ;;
  all)
    run_verilator
    run_simulator
    compare_logs
    ;;
  *)
    echo "usage: $0 [verilator|simulator|all]"
    exit 2
    ;;
esac

if [ "$failures" -ne 0 ]; then
  echo "front end unit tests: $failures failed"
  exit 1
fi
echo "front end unit tests: all passed"

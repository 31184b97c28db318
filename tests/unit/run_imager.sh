#!/usr/bin/env bash
# Imager unit test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${IMAGER_BUILD:-build/imager}
# With --bad, one expected word is corrupted and every run must fail.
bad=""
lane_bad=""
if [ "${1:-}" = "--bad" ]; then
  bad="--bad"
  lane_bad="+bad"
fi
passed=0
failed=0

mkdir -p "$out/random"
echo "run_imager: writing scene vectors to $out"
python3 tests/unit/gen_imager_vectors.py --out "$out" $bad || exit 1
echo "run_imager: writing random vectors to $out/random"
python3 tests/unit/gen_imager_vectors.py --out "$out/random" --random 11 $bad || exit 1

files=(rtl/bfe_pkg.sv rtl/bfe_clock_gate.sv rtl/rf_128x64.sv rtl/rf_64x64.sv
       tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv
       rtl/proj_lane.sv rtl/steering.sv rtl/map_out.sv rtl/scaling.sv rtl/imager.sv
       tests/unit/imager_tb.sv)
printf '%s\n' "${files[@]}" > "$out/files.f"
lane_files=(rtl/bfe_clock_gate.sv rtl/rf_128x64.sv rtl/rf_64x64.sv tb/models/ICGx1_ASAP7_75t_L.sv
            tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv rtl/proj_lane.sv tests/unit/proj_lane_tb.sv)
printf '%s\n' "${lane_files[@]}" > "$out/lane_files.f"

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "run_imager: $2 passed"
  else
    failed=$((failed + 1))
    echo "run_imager: $2 FAILED"
  fi
}

runs=("+folder=$out +stall=0" "+folder=$out +stall=30" "+folder=$out +stall=5 +burst=3000"
      "+folder=$out +stall=20 +reset_after=6" "+folder=$out/random +stall=20")

for lanes in 2 3 4; do
  echo "run_imager: building LANES=$lanes in Verilator"
  if ! verilator --binary --timing -j 4 --top-module imager_tb -GLANES=$lanes \
      -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY \
      -Mdir "$out/obj_l$lanes" -o imager_tb -f "$out/files.f" > "$out/build_l$lanes.log" 2>&1; then
    record 1 "Verilator build LANES=$lanes (see $out/build_l$lanes.log)"
    continue
  fi
  for args in "${runs[@]}"; do
    echo "run_imager: Verilator LANES=$lanes $args"
    "$out/obj_l$lanes/imager_tb" $args > "$out/verilator_l$lanes.log" 2>&1
    status=$?
    grep -E "pixel-bin|stalled|steering|scaling filled|context|PASS|FAIL|Error|ERROR" "$out/verilator_l$lanes.log"
    record $status "Verilator LANES=$lanes $args"
  done
done

# The lane testbench draws coefficient and phasor fields over their whole ranges, with the lane
# memory of two lanes (128 words) and of four (64 words).
for words in 128 64; do
  echo "run_imager: building the lane testbench with $words words in Verilator"
  if ! verilator --binary --timing -j 4 --top-module proj_lane_tb -GWORDS=$words \
      -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY \
      -Mdir "$out/obj_lane_w$words" -o proj_lane_tb -f "$out/lane_files.f" > "$out/build_lane_w$words.log" 2>&1; then
    record 1 "Verilator build of the lane testbench with $words words (see $out/build_lane_w$words.log)"
    continue
  fi
  echo "run_imager: Verilator lane, $words words $lane_bad"
  "$out/obj_lane_w$words/proj_lane_tb" $lane_bad > "$out/verilator_lane_w$words.log" 2>&1
  status=$?
  grep -E "PASS|FAIL|Error|ERROR" "$out/verilator_lane_w$words.log"
  record $status "Verilator lane, $words words $lane_bad"
done

# The four-state simulator's command comes from the tool settings, unless SIMULATOR gives one.
simulator=${SIMULATOR:-$(make -s --no-print-directory -f tools/tools.mk -f - print-sim THREADS=4 \
  <<< 'print-sim: ; @echo $(SIM_CMD)' 2>/dev/null)}
if [ -z "$simulator" ]; then
  echo "run_imager: no four-state simulator command, so its runs could not be made"
  failed=$((failed + 1))
else
  for lanes in 2 3 4; do
    for args in "+folder=$out +stall=30 +reset_after=6" "+folder=$out +stall=5 +burst=3000" \
        "+folder=$out/random +stall=20"; do
      echo "run_imager: four-state LANES=$lanes $args"
      $simulator -f "$out/files.f" --top-module imager_tb -GLANES=$lanes $args \
        > "$out/four_state_l$lanes.log" 2>&1
      status=$?
      grep -E "stalled|steering|scaling filled|context|PASS|FAIL|Error|ERROR" "$out/four_state_l$lanes.log"
      record $status "four-state LANES=$lanes $args"
    done
  done
  for words in 128 64; do
    echo "run_imager: four-state lane, $words words $lane_bad"
    $simulator -f "$out/lane_files.f" --top-module proj_lane_tb -GWORDS=$words $lane_bad \
      > "$out/four_state_lane_w$words.log" 2>&1
    status=$?
    grep -E "PASS|FAIL|Error|ERROR" "$out/four_state_lane_w$words.log"
    record $status "four-state lane, $words words $lane_bad"
  done
fi

echo "imager: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Eigensolver unit test
set -euo pipefail
cd "$(dirname "$0")/../.."

# With --bound the cases are the largest matrices that 1,023 snapshots can give.
out=${EIGEN_BUILD:-build/eigen}
vectors=$out/vectors
options=()
if [ "${1:-}" = "--bound" ]; then
  options=(--bound)
fi
mkdir -p "$out"

echo "run_eigensolver: model vectors"
python3 tests/unit/gen_eigen_vectors.py --out "$vectors" "${options[@]}"

echo "run_eigensolver: Verilator build"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/verilator" -f tests/unit/eigensolver.f --top-module eigensolver_tb -o eigensolver_tb \
  > "$out/verilator_build.log" 2>&1 || { tail -20 "$out/verilator_build.log"; exit 1; }

echo "run_eigensolver: Verilator run"
"$out/verilator/eigensolver_tb" +vectors="$vectors" | tee "$out/verilator_run.log"
grep -q "eigensolver_tb: PASS" "$out/verilator_run.log"

# The four-state simulator's command comes from the tool settings.
sim=$(make -s --no-print-directory -f tools/tools.mk -f - print-sim THREADS=4 <<< 'print-sim: ; @echo $(SIM_CMD)')
echo "run_eigensolver: four-state simulation"
$sim --timescale 1ns/1ps -f tests/unit/eigensolver.f --top eigensolver_tb +vectors="$vectors" | tee "$out/sim_run.log"
grep -q "eigensolver_tb: PASS" "$out/sim_run.log"

echo "run_eigensolver: lane arithmetic, Verilator"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/lane_verilator" -f tests/unit/rotation_lane.f --top-module rotation_lane_tb -o rotation_lane_tb \
  > "$out/lane_build.log" 2>&1 || { tail -20 "$out/lane_build.log"; exit 1; }
"$out/lane_verilator/rotation_lane_tb" +vectors="$vectors" | tee "$out/lane_verilator_run.log"
grep -q "rotation_lane_tb: PASS" "$out/lane_verilator_run.log"

echo "run_eigensolver: lane arithmetic, four-state simulation"
$sim --timescale 1ns/1ps -f tests/unit/rotation_lane.f --top rotation_lane_tb +vectors="$vectors" | tee "$out/lane_sim_run.log"
grep -q "rotation_lane_tb: PASS" "$out/lane_sim_run.log"

echo "run_eigensolver: PASS"

#!/bin/sh
# APB bridge and register file unit test
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${APB_REGS_BUILD:-$root/build/shell/apb_regs}

# With --map-count only the MAP_COUNT wrap runs, once in each simulator.
extra=""
if [ "${1:-}" = "--map-count" ]; then
  extra="+map_count"
  shift
fi
seeds=${*:-"1 2 3"}
sources="$root/rtl/bfe_pkg.sv $root/rtl/bfe_sync.sv $root/rtl/bfe_reset_sync.sv $root/rtl/apb_responder.sv $root/rtl/apb_bridge.sv $root/rtl/bfe_clock_gate.sv $root/tb/models/ICGx1_ASAP7_75t_L.sv $root/rtl/bfe_regs.sv $root/tests/unit/apb_regs_tb.sv"
status=0
mkdir -p "$out"

# take the four-state simulator from the tool settings unless the Makefile passes it
sim_cmd=${SIM_CMD:-$(printf 'print:\n\t@echo $(SIM_CMD)\n' | make --no-print-directory -f "$root/tools/tools.mk" -f - THREADS=4 print)}

echo "== Verilator build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-ZERODLY --timescale 1ps/1ps --top-module apb_regs_tb \
    --Mdir "$out/verilator" -o apb_regs_tb $sources > "$out/verilator_build.log" 2>&1; then
  echo "FAIL Verilator build, see $out/verilator_build.log"
  exit 1
fi

for seed in $seeds; do
  echo "== Verilator seed $seed"
  if "$out/verilator/apb_regs_tb" +seed=$seed $extra > "$out/verilator_$seed.log" 2>&1 \
      && grep -q "apb_regs: PASS" "$out/verilator_$seed.log"; then
    grep "^\[apb_regs\] APB access latency" "$out/verilator_$seed.log"
    echo "PASS Verilator seed $seed"
  else
    grep "FAIL" "$out/verilator_$seed.log" | head -20
    echo "FAIL Verilator seed $seed, see $out/verilator_$seed.log"
    status=1
  fi
done

for seed in $seeds; do
  echo "== simulator seed $seed"
  if $sim_cmd $sources --top apb_regs_tb +seed=$seed $extra > "$out/sim_$seed.log" 2>&1 \
      && grep -q "apb_regs: PASS" "$out/sim_$seed.log"; then
    echo "PASS simulator seed $seed"
  else
    grep "FAIL" "$out/sim_$seed.log" | head -20
    echo "FAIL simulator seed $seed, see $out/sim_$seed.log"
    status=1
  fi
done

if [ -n "$extra" ]; then
  if [ $status -eq 0 ]; then
    echo "apb_regs: MAP_COUNT wrap passed"
  else
    echo "apb_regs: MAP_COUNT wrap failed"
  fi
  exit $status
fi

echo "== Verilator, core clock slower than the APB clock"
if "$out/verilator/apb_regs_tb" +seed=7 +slow_core > "$out/verilator_slow.log" 2>&1 \
    && grep -q "apb_regs: PASS" "$out/verilator_slow.log"; then
  grep "^\[apb_regs\] APB access latency" "$out/verilator_slow.log"
  echo "PASS Verilator slow core clock"
else
  grep "FAIL" "$out/verilator_slow.log" | head -20
  echo "FAIL Verilator slow core clock, see $out/verilator_slow.log"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "apb_regs: all runs passed"
else
  echo "apb_regs: some runs failed"
fi
exit $status

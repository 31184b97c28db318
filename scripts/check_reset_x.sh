#!/bin/bash
# Four-state reset check
set -u
set -o pipefail

out=$1
shift
netlists=("$@")
failed=0

fail() {
  echo "reset-x: FAIL: $*"
  exit 1
}

# inputs
[ -n "${SIM:-}" ] || fail "no simulator command in SIM"
[ -n "${LIBERTY:-}" ] || fail "no cell libraries in LIBERTY"
[ -n "${MACRO_MODELS:-}" ] || fail "no macro models in MACRO_MODELS"
design=${DESIGN_FILE:-design.json}
for file in $design tests/reset_x_tb.sv $LIBERTY $MACRO_MODELS; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out" || fail "cannot make $out"
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" > "$out/rtl.f" \
  || fail "cannot read the RTL files from $design"
macros=()
for model in $MACRO_MODELS; do
  macros+=(--skip "$(basename "$model" .sv)")
done

# Simulate the testbench on one design and keep its verdict
run() {
  local name=$1
  local netlist=$2
  local folder="$out/$name"
  local design
  mkdir -p "$folder"
  rm -f "$folder/sim.log"
  echo "reset-x: $name${PLUSARGS:+ with $PLUSARGS}"
  if [ "$netlist" = rtl ]; then
    design=(-f "$out/rtl.f")
    python3 scripts/liberty_models.py --out "$folder/cells.sv" "${macros[@]}" $LIBERTY > "$folder/models.log" \
      || { echo "reset-x: $name: cannot write the cell models"; failed=$((failed + 1)); return; }
  else
    if [ ! -f "$netlist" ]; then
      echo "reset-x: $name: $netlist is missing"
      failed=$((failed + 1))
      return
    fi
    design=("$netlist")
    python3 scripts/liberty_models.py --out "$folder/cells.sv" --netlist "$netlist" "${macros[@]}" $LIBERTY \
      > "$folder/models.log" || { echo "reset-x: $name: no model for some cells, see $folder/models.log"; failed=$((failed + 1)); return; }
  fi
  local start
  start=$(date +%s)
  timeout 300 $SIM "$folder/cells.sv" $MACRO_MODELS "${design[@]}" tests/reset_x_tb.sv --top reset_x_tb ${PLUSARGS:-} \
    > "$folder/sim.log" 2>&1
  local status=$?
  grep -E '^(both|control|first|checked|unknown|[0-9]+ (ps|of)|RESET-X)' "$folder/sim.log" | sed "s/^/  /"
  if [ $status -eq 0 ] && grep -q '^RESET-X PASS' "$folder/sim.log"; then
    echo "reset-x: $name: pass in $(( $(date +%s) - start )) s"
  else
    echo "reset-x: $name: FAIL in $(( $(date +%s) - start )) s (exit $status), see $folder/sim.log"
    failed=$((failed + 1))
  fi
}

run rtl rtl
for netlist in "${netlists[@]}"; do
  run "$(basename "$netlist" .v)" "$netlist"
done

if [ $failed -gt 0 ]; then
  echo "reset-x: FAIL: $failed of $(( ${#netlists[@]} + 1 )) designs"
  exit 1
fi
echo "reset-x: PASS"

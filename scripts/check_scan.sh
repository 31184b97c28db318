#!/bin/bash
# Scan shift check
set -u
set -o pipefail

netlist=$1
chain_report=$2
out=$3
threads=${THREADS:-4}
chains=16

fail() {
  echo "scan: FAIL: $*"
  exit 1
}

# inputs
[ -n "${VERILATE:-}" ] || fail "no build command in VERILATE"
[ -n "${LIBERTY:-}" ] || fail "no cell libraries in LIBERTY"
[ -n "${MACRO_MODELS:-}" ] || fail "no macro models in MACRO_MODELS"
for file in "$netlist" "$chain_report" $LIBERTY $MACRO_MODELS tests/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$out" || fail "cannot make $out"
rm -f "$out/shift.log"
echo "scan: netlist $netlist"
echo "scan: chains from $chain_report"

# Read the chain report: index, clock, length. Every chain must be listed once.
awk -v chains=$chains '
  NR == 1 { next }
  NF < 3 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ { print "scan: cannot read line " NR ": " $0; bad = 1; next }
  seen[$1]++ { print "scan: chain " $1 " is listed twice"; bad = 1 }
  $1 >= chains { print "scan: chain " $1 " is beyond scan_in[" chains - 1 "]"; bad = 1 }
  $2 != "core_clk" && $2 != "apb_clk" { print "scan: chain " $1 " has the unknown clock " $2; bad = 1 }
  { total += $3 }
  END {
    for (chain = 0; chain < chains; chain++) if (!(chain in seen)) { print "scan: chain " chain " is not listed"; bad = 1 }
    print "scan: " chains " chains, " total " flops in the report"
    exit bad
  }' "$chain_report" || fail "the chain report is incomplete"
plusargs=$(awk 'NR > 1 { printf "+length_%d=%d +apb_%d=%d ", $1, $3, $1, ($2 == "apb_clk") }' "$chain_report")

# Every scan flop of the netlist must be on a chain, or the shift below never reaches it.
listed=$(awk 'NR > 1 { total += $3 } END { print total }' "$chain_report")
flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist")
echo "scan: $flops scan flops in the netlist"
[ "$flops" -eq "$listed" ] || fail "$flops scan flops in the netlist against $listed on the chains"

# cell models
macros=()
for model in $MACRO_MODELS; do
  macros+=(--skip "$(basename "$model" .sv)")
done
python3 scripts/liberty_models.py --out "$out/cells.sv" --netlist "$netlist" "${macros[@]}" $LIBERTY \
  | grep -v ' cells in ' || fail "cannot write the cell models"

# build
echo "scan: building the testbench"
start=$(date +%s)
rm -rf "$out/obj"
if ! $VERILATE --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift \
    "$out/cells.sv" $MACRO_MODELS "$netlist" tests/scan_shift_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  fail "the build failed, see $out/build.log"
fi
echo "scan: built in $(( $(date +%s) - start )) s"

# shift
start=$(date +%s)
timeout 300 "$out/obj/scan_shift" $plusargs 2>&1 | tee "$out/shift.log" | grep -E '^(shifting|chain|SCAN)'
status=$?
echo "scan: ran in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "the shift simulation exited with an error, see $out/shift.log"
grep -q '^SCAN PASS' "$out/shift.log" || fail "no pass line in $out/shift.log"
echo "scan: PASS"

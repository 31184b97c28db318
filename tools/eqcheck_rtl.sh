#!/usr/bin/env bash
# Equivalence of the synthesized netlist against release 2.1's RTL
set -euo pipefail

netlist=${1:-build/synth/bfe_top.synth.v}
work=${2:-build/equiv_rtl}
release=${RELEASE_COMMIT:-905f44adfc29a76d49802becb6682a88458359b5}
budget=${EQCHECK_BUDGET_S:-3600}
threads=${EQCHECK_THREADS:-8}

root=$(pwd -P)
netlist=$(readlink -f "$netlist")
mkdir -p "$work"

# Work in the real folder, because the checker refuses a path through a link
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/out" "$work/release" "$work/synth_release"
mkdir -p "$work/in" "$work/out" "$work/release"
echo "eqcheck_rtl: working in $work"

# Rebuild release 2.1's RTL: the sources of that commit with its RTL patch applied
echo "eqcheck_rtl: release 2.1 RTL from commit $release"
if ! git -C "$root" cat-file -e "$release^{commit}" 2>/dev/null; then
  echo "eqcheck_rtl: FAIL, commit $release is not in this clone (a shallow clone lacks it)"
  exit 4
fi
git -C "$root" archive "$release" rtl design.json | tar -x -C "$work/release"
git -C "$root" show "$release:eco/spec_stall/rtl.patch" \
  | patch -p1 -s --no-backup-if-mismatch -d "$work/release"
mapfile -t sources < <(cd "$work/release" && python3 -c \
  'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
echo "eqcheck_rtl: ${#sources[@]} source files, RTL patch applied"

# Copy the slow-corner libraries into the inputs folder
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in LVT SLVT RVT; do
  for group in SIMPLE INVBUF AO OA; do
    source_lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz | head -1)
    zcat "$source_lib" > "$work/in/${group}_${flavour}_SS.lib"
    libs+=("in/${group}_${flavour}_SS.lib")
  done
  cp "$lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib" "$work/in/SEQ_${flavour}_SS.lib"
  libs+=("in/SEQ_${flavour}_SS.lib")
done
macro_libs=()
for macro in fakeram_256x128 fakeram7_128x64 fakeregfile_128x64; do
  cp "$lib_dir/$macro.lib" "$work/in/$macro.lib"
  libs+=("in/$macro.lib")
  macro_libs+=(--lib "$work/in/$macro.lib")
done

# Write the reference without the scan outputs, which a netlist after scan stitching drives
echo "eqcheck_rtl: writing the reference"
(cd "$work/release" && gatesyn ref --top bfe_top --lib "$work/in/SEQ_LVT_SS.lib" "${macro_libs[@]}" \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}")

# Synthesize release 2.1's RTL as the project does, for its stages alone
echo "eqcheck_rtl: synthesizing release 2.1's RTL for hints"
gatesyn tools/synth.tcl out="$work/synth_release" "${sources[@]/#/rtl=$work/release/}" > "$work/synth_release.log" 2>&1 \
  || { tail -20 "$work/synth_release.log"; echo "eqcheck_rtl: FAIL, synthesis of release 2.1 failed"; exit 5; }
grep '^synth: .* cells' "$work/synth_release.log"

# Copy the netlist with scan_out turned into an inner wire and without tap cells
echo "eqcheck_rtl: copying $netlist without scan_out and tap cells"
python3 - "$netlist" "$work/in/net.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
start = re.search(r"\bmodule\s+bfe_top\b", text).start()
head_end = text.index(");", start)
head = text[start:head_end]
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = text[head_end:]
body, count = re.subn(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("eqcheck_rtl: no scan_out output in the netlist")
body, taps = re.subn(r"^\s*TAPCELL_\w+\s+[^;]*;\n", "", body, flags=re.M)
print(f"eqcheck_rtl: dropped {taps} tap cells")

open(sys.argv[2], "w").write(text[:start] + head + body)
EOF

# Let an x of the reference take any value where the findings show one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "eqcheck_rtl: the reference holds x, so it may take any value there"
fi

# Copy the stages of release 2.1's synthesis as hints
cp -r "$work/synth_release/stages" "$work/in/stages"

# Write the job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'bfe_top'
verilog_design2_top: 'bfe_top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'apb_clk']
constants: {scan_en: 0}
reset: {core_rst_n: 0, apb_rst_n: 0}
reset_cycles: 4
control_rule: off
threads: $threads
budget_wall_s: $budget
report_json: 'out/report.json'
log_file: 'out/eqcheck.log'
hints: ['in/stages']
EOF

# Run the proof; only exit 0 is a pass
echo "eqcheck_rtl: proving, at most $budget s"
status=0
(cd "$work" && eqcheck --config job.yaml) || status=$?
case $status in
  0) echo "eqcheck_rtl: PASS, the netlist equals release 2.1's RTL" ;;
  1) echo "eqcheck_rtl: FAIL, a difference was found (see $work/out/eqcheck.log)" ;;
  2) echo "eqcheck_rtl: FAIL, undecided within the budget (see $work/out/eqcheck.log)" ;;
  *) echo "eqcheck_rtl: FAIL, exit $status (see $work/out/eqcheck.log)" ;;
esac
exit "$status"

#!/usr/bin/env bash
# Equivalence of a placed netlist against the RTL
set -euo pipefail

netlist=${1:?give the netlist of the flow through global placement}
work=${2:-build/eqcheck}
lanes=${LANES:-}
budget=${EQCHECK_BUDGET_S:-3600}
threads=${EQCHECK_THREADS:-8}

root=$(pwd -P)
netlist=$(readlink -f "$netlist")
stages=$(readlink -f "${EQCHECK_STAGES:-build/synth/stages}")
design=${EQCHECK_DESIGN:-design.json}
mkdir -p "$work"

# Work in the real folder, because the checker refuses a path through a link
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"
echo "eqcheck: working in $work"

# Read the sources and memories from the design file
mapfile -t sources < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
mapfile -t macros < <(python3 -c 'import json, sys; [print(m) for m in json.load(open(sys.argv[1]))["macros"]]' "$design")
echo "eqcheck: ${#sources[@]} source files and ${#macros[@]} memories of $design"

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
for macro in "${macros[@]}"; do
  cp "$lib_dir/$macro.lib" "$work/in/$macro.lib"
  libs+=("in/$macro.lib")
  macro_libs+=(--lib "$work/in/$macro.lib")
done

# Write the reference without the scan outputs
parameters=()
if [ -n "$lanes" ]; then
  parameters=(-G "LANES=$lanes")
fi
echo "eqcheck: writing the reference"
(cd "$root" && gatesyn ref --top bfe_top --lib "$work/in/SEQ_LVT_SS.lib" "${macro_libs[@]}" \
  "${parameters[@]}" --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${sources[@]}")

# Copy the netlist with scan_out turned into an inner wire and without tap cells
echo "eqcheck: copying $netlist without scan_out and tap cells"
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
    sys.exit("eqcheck: no scan_out output in the netlist")
body, taps = re.subn(r"^\s*TAPCELL_\w+\s+[^;]*;\n", "", body, flags=re.M)
print(f"eqcheck: dropped {taps} tap cells")
open(sys.argv[2], "w").write(text[:start] + head + body)
EOF

# Let an x of the reference take any value where the findings show one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "eqcheck: the reference holds x, so it may take any value there"
fi

# Copy the synthesis stages as hints
if [ -d "$stages" ]; then
  cp -r "$stages" "$work/in/stages"
  hints="hints: ['in/stages']"
else
  hints=""
fi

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
$hints
EOF

# Run the proof; only exit 0 is a pass
echo "eqcheck: proving, at most $budget s"
status=0
(cd "$work" && eqcheck --config job.yaml) || status=$?
if [ "$status" -eq 0 ]; then
  echo "eqcheck: PASS"
else
  echo "eqcheck: FAIL (exit $status, see $work/out/eqcheck.log)"
fi
exit "$status"

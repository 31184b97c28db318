#!/usr/bin/env bash
# Equivalence of the synthesized netlist against release 3.0's RTL
set -euo pipefail

netlist=${1:-build/synth/bfe_top.synth.v}
work=${2:-build/equiv_release}
release=${RELEASE_COMMIT:-c4d1b97}
budget=${EQCHECK_BUDGET_S:-3600}
threads=${EQCHECK_THREADS:-8}

root=$(pwd -P)
netlist=$(readlink -f "$netlist")
stages=$(readlink -f "${EQCHECK_STAGES:-$(dirname "$netlist")/stages}")
rtl_dir=$(readlink -f "${EQCHECK_RTL_DIR:-$root}")
mkdir -p "$work"

# Release 3.0 loads these modules' registers by enables, where this RTL clocks them through gates of
# its own. The search over the whole design does not relate the two, so each is proved by itself.
units=(bfe_regs eig_seq)

# Work in the real folder, because the checker refuses a path through a link
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/out" "$work/release" "$work/reference"
mkdir -p "$work/in" "$work/out" "$work/release"
echo "eqcheck_release: working in $work, RTL of the netlist in $rtl_dir"
start=$(date +%s)

# Take release 3.0's RTL from the history
if ! git -C "$root" cat-file -e "$release^{commit}" 2>/dev/null; then
  echo "eqcheck_release: FAIL, commit $release is not in this clone (a shallow clone lacks it)"
  exit 4
fi
git -C "$root" archive "$release" rtl design.json | tar -x -C "$work/release"
echo "eqcheck_release: release 3.0 RTL from commit $release"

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
lib_list=$(printf "'%s', " "${libs[@]}")

# Assemble the reference RTL: release 3.0's files, with the new files of the proved modules and of
# the parents that only pass test_mode on. The bank wrappers stay release 3.0's and take test_mode unread.
echo "eqcheck_release: assembling the reference RTL"
python3 - "$work/release" "$rtl_dir" "$work/reference" "${units[*]}" <<'EOF'
import difflib
import json
import re
import shutil
import sys

release, current, reference, units = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4].split()
wrappers = {"sram_256x128", "sram_128x64"}
shutil.copytree(release, reference)
files = json.load(open(f"{current}/design.json"))["files"]
if files != json.load(open(f"{release}/design.json"))["files"]:
    sys.exit("eqcheck_release: the source list differs from release 3.0's")

for path in files:
    old = open(f"{release}/{path}").read()
    new = open(f"{current}/{path}").read()
    module = path.rsplit("/", 1)[-1].removesuffix(".sv")
    if old == new:
        continue
    if module in units:
        shutil.copy(f"{current}/{path}", f"{reference}/{path}")
        print(f"eqcheck_release: {path} is the new RTL's, proved against release 3.0's below")
        continue
    if module in wrappers:
        text, count = re.subn(r"^([ \t]*)input\s+logic\s+clk,\n", r"\g<0>\1input  logic test_mode,\n", old, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_release: no clock port in release 3.0's {path}")
        open(f"{reference}/{path}", "w").write(text)
        print(f"eqcheck_release: {path} is release 3.0's, with test_mode unread")
        continue
    threading = re.compile(r"input(logic)?test_mode,?|\.test_mode\(test_mode\),?")
    old_lines = ["".join(line.split()) for line in old.splitlines()]
    new_lines = ["".join(line.split()) for line in new.splitlines()]
    for tag, old_start, old_end, new_start, new_end in difflib.SequenceMatcher(None, old_lines, new_lines, autojunk=False).get_opcodes():
        added = new_lines[new_start:new_end]
        if tag == "equal":
            continue
        if tag != "insert" or not all(threading.fullmatch(line) for line in added):
            sys.exit(f"eqcheck_release: FAIL, {path} differs from release 3.0's beyond passing test_mode on")
    shutil.copy(f"{current}/{path}", f"{reference}/{path}")
    print(f"eqcheck_release: {path} differs from release 3.0's only in passing test_mode on")
EOF
mapfile -t sources < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$rtl_dir/design.json")

# Write the reference without the scan outputs, which a netlist after scan stitching drives
echo "eqcheck_release: writing the reference"
(cd "$work/reference" && gatesyn ref --top bfe_top --lib "$work/in/SEQ_LVT_SS.lib" "${macro_libs[@]}" \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/reference.v" "${sources[@]}")

# Clock each bank macro of the reference through a gate that its own chip enable opens.
# Release 3.0 clocks these macros in every cycle. A macro ignores a clock edge while its chip
# enable is low, so the gated clock is the only difference that the wrappers may show.
echo "eqcheck_release: gating the bank macros' clocks in the reference"
python3 - "$work/in/reference.v" "$work/in/ref.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
instance = re.compile(
    r"^(\s*)(fakeram_256x128|fakeram7_128x64)\s+(\\\S+)\s+\((.*?)\);\n",
    re.M | re.S)
gates = []

# Name each gate and its clock as the new wrappers do, so that the gates pair by name
def gate(match):
    indent, cell, name, pins = match.groups()
    connections = dict(re.findall(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*,|\s*$)", pins, re.S))
    if not name.endswith(".u_bank.u_macro") or "clk" not in connections or "ce_in" not in connections:
        sys.exit(f"eqcheck_release: no bank macro pins on {name}")
    wrapper = name[1:-len(".u_macro")]
    clock = f"\\{wrapper}.macro_clk "
    if clock in text:
        sys.exit(f"eqcheck_release: the reference already has {clock}")
    pins = re.sub(r"\.clk\(\s*" + re.escape(connections["clk"]) + r"\s*\)", lambda _: f".clk({clock})", pins, count=1)
    gates.append(f"{indent}wire {clock};\n"
                 f"{indent}ICGx1_ASAP7_75t_L \\{wrapper}.u_clock_gate.u_cell  (\n"
                 f"{indent}  .CLK({connections['clk']} ),\n"
                 f"{indent}  .ENA({connections['ce_in']} ),\n"
                 f"{indent}  .SE(test_mode),\n"
                 f"{indent}  .GCLK({clock})\n"
                 f"{indent});\n")
    print(f"eqcheck_release: {wrapper} clocks its macro through a gate on {connections['ce_in']}")
    return gates[-1] + f"{indent}{cell} {name} ({pins});\n"

text = instance.sub(gate, text)
if len(gates) != 8:
    sys.exit(f"eqcheck_release: found {len(gates)} bank macros, not 8")
open(sys.argv[2], "w").write(text)
EOF
mv "$work/in/reference.v.boxes" "$work/in/ref.v.boxes"
rm "$work/in/reference.v"

# Copy the netlist with scan_out turned into an inner wire and without tap cells
echo "eqcheck_release: copying $netlist without scan_out and tap cells"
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
    sys.exit("eqcheck_release: no scan_out output in the netlist")
body, taps = re.subn(r"^\s*TAPCELL_\w+\s+[^;]*;\n", "", body, flags=re.M)
print(f"eqcheck_release: dropped {taps} tap cells")

open(sys.argv[2], "w").write(text[:start] + head + body)
EOF

# Copy the stages of the netlist's own synthesis as hints
if [ ! -f "$stages/ladder.txt" ]; then
  echo "eqcheck_release: FAIL, no synthesis stages in $stages"
  exit 4
fi
cp -r "$stages" "$work/in/stages"

# Write a job: name, golden, candidate, top, clocks, reset, constants
write_job() {
  local golden_x=free
  if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/$2.findings"; then
    golden_x=dont_care
  fi
  mkdir -p "$work/out/$1"
  cat > "$work/$1.yaml" <<EOF
input_paths:
  - ['in/$2', 'in/$2.boxes']
  - ['in/$3', 'in/$2.boxes']
verilog_design1_top: '$4'
verilog_design2_top: '$4'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $5
reset: $6
reset_cycles: 4
control_rule: off
threads: $threads
budget_wall_s: $budget
report_json: 'out/$1/report.json'
log_file: 'out/$1/eqcheck.log'
hints: ['in/$1.stages']
EOF
  if [ -n "$7" ]; then
    echo "constants: $7" >> "$work/$1.yaml"
  fi
}

# Run a job and count its compare points; only exit 0 is a pass
run_job() {
  local status=0
  echo "eqcheck_release: proving $1, at most $budget s"
  (cd "$work" && eqcheck --config "$1.yaml" > "out/$1/run.txt" 2>&1) || status=$?
  grep -h 'Verdict' "$work/out/$1/run.txt" | sed 's/.*\] //' | cut -c1-160 || true
  python3 - "$work/out/$1/report.json" "$1" "$status" <<'EOF'
import json
import sys

path, name, status = sys.argv[1], sys.argv[2], int(sys.argv[3])
try:
    report = json.load(open(path))
    points = report["designs"][0]["compare_points"]
    seconds = report["resources"]["wall_s"]
except (OSError, KeyError, ValueError):
    points, seconds = None, 0
verdict = {0: "PASS", 1: "FAIL, a difference was found", 2: "FAIL, undecided within the budget"}.get(status, f"FAIL, exit {status}")
counts = "no report"
if points:
    counts = (f"{points['collected']} compare points ({points['top_outputs']} outputs, "
              f"{points['sequential_inputs']} register inputs, {points['other']} macro pins), {points['open']} open")
print(f"eqcheck_release: {name}: {verdict}; {counts}; {seconds:.0f} s")
EOF
  return "$status"
}

# Prove the netlist against the reference
cp "$work/in/ref.findings" "$work/in/ref.v.findings"
mv "$work/in/stages" "$work/in/top.stages"
write_job top ref.v net.v bfe_top "['core_clk', 'apb_clk']" "{core_rst_n: 0, apb_rst_n: 0}" "{scan_en: 0}"
statuses=()
status=0
run_job top || status=$?
statuses+=("$status")

# Add test_mode to a design that lacks it, unread
add_test_mode() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys

path, module = sys.argv[1], sys.argv[2]
text = open(path).read()
match = re.search(rf"\bmodule\s+{module}\s*\(", text)
head_end = text.index(";", match.end())
text = text[:match.end()] + "test_mode, " + text[match.end():head_end + 1] + "\n  input test_mode;" + text[head_end + 1:]
open(path, "w").write(text)
EOF
}

# Prove each module both ways: this RTL's netlist against release 3.0's RTL, and release 3.0's netlist
# against this RTL
for unit in "${units[@]}"; do
  for side in new release; do
    if [ "$side" = new ]; then
      candidate_dir=$rtl_dir
      golden_dir=$work/release
    else
      candidate_dir=$work/release
      golden_dir=$rtl_dir
    fi
    name=${unit}_${side}
    echo "eqcheck_release: synthesizing $unit from the $side RTL"
    (cd "$candidate_dir" && gatesyn --top "$unit" --lib "$work/in/SIMPLE_LVT_SS.lib" --lib "$work/in/INVBUF_LVT_SS.lib" \
      --lib "$work/in/AO_LVT_SS.lib" --lib "$work/in/OA_LVT_SS.lib" --lib "$work/in/SEQ_LVT_SS.lib" \
      --threads "$threads" --same-polarity --registers keep --stages "$work/in/$name.stages" \
      -o "$work/in/$name.net.v" "${sources[@]}") > "$work/out/$name.synth.txt" 2>&1 \
      || { tail -5 "$work/out/$name.synth.txt"; echo "eqcheck_release: FAIL, synthesis of $unit failed"; exit 5; }
    (cd "$golden_dir" && gatesyn ref --top "$unit" --lib "$work/in/SEQ_LVT_SS.lib" \
      --findings "$work/in/$name.ref.v.findings" -o "$work/in/$name.ref.v" "${sources[@]}") > "$work/out/$name.ref.txt" 2>&1 \
      || { tail -5 "$work/out/$name.ref.txt"; echo "eqcheck_release: FAIL, no reference of $unit"; exit 5; }
    if [ "$side" = new ]; then
      add_test_mode "$work/in/$name.ref.v" "$unit"
    else
      add_test_mode "$work/in/$name.net.v" "$unit"
    fi
    write_job "$name" "$name.ref.v" "$name.net.v" "$unit" "['clk']" "{rst_n: 0}" ""
    status=0
    run_job "$name" || status=$?
    statuses+=("$status")
  done
done

# Pass only if every proof passed; a difference outranks an open proof
elapsed=$(( $(date +%s) - start ))
final=0
for status in "${statuses[@]}"; do
  if [ "$status" -eq 1 ] || { [ "$status" -ne 0 ] && [ "$final" -eq 0 ]; }; then
    final=$status
  fi
done
if [ "$final" -eq 0 ]; then
  echo "eqcheck_release: PASS, the netlist and release 3.0's RTL agree, the bank macro clocks gated by their chip enables ($elapsed s)"
else
  echo "eqcheck_release: FAIL, exit $final ($elapsed s, logs in $work/out)"
fi
exit "$final"

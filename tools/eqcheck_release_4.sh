#!/usr/bin/env bash
# Equivalence of the two-lane netlist against release 4.0's RTL
set -euo pipefail

netlist=${1:-build/synth/bfe_top.synth.v}
work=${2:-build/equiv_release_4}
release=${RELEASE_COMMIT:-99306205ea2cad070569da64dfa59da87355a7fd}
budget=${EQCHECK_BUDGET_S:-600}
threads=${EQCHECK_THREADS:-8}

root=$(pwd -P)
netlist=$(readlink -f "$netlist")
stages=$(readlink -f "${EQCHECK_STAGES:-$(dirname "$netlist")/stages}")
mkdir -p "$work"

# Work in the real folder, because the checker refuses a path through a link
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/out" "$work/release"
mkdir -p "$work/in" "$work/out" "$work/release"
echo "eqcheck_release_4: working in $work, netlist $netlist"
start=$(date +%s)

# Take release 4.0's RTL from the history
if ! git -C "$root" cat-file -e "$release^{commit}" 2>/dev/null; then
  echo "eqcheck_release_4: FAIL, commit $release is not in this clone (a shallow clone lacks it)"
  exit 4
fi
git -C "$root" archive "$release" rtl design.json | tar -x -C "$work/release"
mapfile -t sources < <(cd "$work/release" && python3 -c \
  'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
echo "eqcheck_release_4: release 4.0 RTL from commit $release, ${#sources[@]} source files"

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
echo "eqcheck_release_4: writing the reference"
(cd "$work/release" && gatesyn ref --top bfe_top --lib "$work/in/SEQ_LVT_SS.lib" "${macro_libs[@]}" \
  --remove-port scan_out --findings "$work/in/ref.findings" -o "$work/in/release.v" "${sources[@]}") \
  > "$work/out/ref.txt" 2>&1 \
  || { tail -5 "$work/out/ref.txt"; echo "eqcheck_release_4: FAIL, no reference of release 4.0"; exit 5; }

# Copy the netlist with scan_out turned into an inner wire and without tap cells
echo "eqcheck_release_4: copying the netlist without scan_out and tap cells"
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
    sys.exit("eqcheck_release_4: no scan_out output in the netlist")
body, taps = re.subn(r"^\s*TAPCELL_\w+\s+[^;]*;\n", "", body, flags=re.M)
print(f"eqcheck_release_4: dropped {taps} tap cells")

open(sys.argv[2], "w").write(text[:start] + head + body)
EOF

# Rename the lane memories of the reference as the generate block g_memory names them. The checker
# pairs macros and clock gates by instance name, so every other macro and clock gate of the reference
# must stand in the netlist under its own name and cell, and no more of them may.
echo "eqcheck_release_4: renaming the lane memories in the reference"
status=0
python3 - "$work/in/release.v" "$work/in/net.v" "$work/in/ref.v" <<'EOF' || status=$?
import re
import sys

reference_path, netlist_path, out_path = sys.argv[1:]
name_map = [
    ("fakeregfile_128x64", "u_imager.g_lane[0].u_lane.u_memory.u_macro",
     "u_imager.g_lane[0].u_lane.g_memory.u_memory.u_macro"),
    ("fakeregfile_128x64", "u_imager.g_lane[1].u_lane.u_memory.u_macro",
     "u_imager.g_lane[1].u_lane.g_memory.u_memory.u_macro"),
    ("ICGx1_ASAP7_75t_L", "u_imager.g_lane[0].u_lane.u_memory.u_write_gate.u_cell",
     "u_imager.g_lane[0].u_lane.g_memory.u_memory.u_write_gate.u_cell"),
    ("ICGx1_ASAP7_75t_L", "u_imager.g_lane[1].u_lane.u_memory.u_write_gate.u_cell",
     "u_imager.g_lane[1].u_lane.g_memory.u_memory.u_write_gate.u_cell"),
]
instance = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*(?=\()", re.M)
keywords = {"module", "input", "output", "inout", "wire", "reg", "assign"}

def cells(text, kinds=None):
    found = {}
    for match in instance.finditer(text):
        kind, name = match.group(1), match.group(2).lstrip("\\")
        if kind in keywords or (kinds is not None and kind not in kinds):
            continue
        if name in found:
            sys.exit(f"eqcheck_release_4: FAIL, instance {name} is written twice")
        found[name] = kind
    return found

text = open(reference_path).read()
reference = cells(text)
faults = []
for kind, old, new in name_map:
    if reference.get(old) != kind:
        faults.append(f"release 4.0 has no {kind} {old}")
        continue
    if new in reference:
        faults.append(f"release 4.0 already has {new}")
        continue
    line = re.compile(rf"^([ \t]*{kind}[ \t]+)\\{re.escape(old)}(?=[ \t])", re.M)
    text, count = line.subn(lambda match: match.group(1) + "\\" + new, text)
    if count != 1:
        faults.append(f"{old} is declared {count} times")
        continue
    del reference[old]
    reference[new] = kind
    print(f"eqcheck_release_4: {old} -> {new}")

# Hold the library cells of the reference to those of the netlist, name by name
netlist = cells(open(netlist_path).read(), set(reference.values()))
for name in sorted(reference.keys() - netlist.keys()):
    faults.append(f"the netlist lacks {reference[name]} {name}")
for name in sorted(netlist.keys() - reference.keys()):
    faults.append(f"release 4.0 under the map lacks {netlist[name]} {name}")
for name in sorted(reference.keys() & netlist.keys()):
    if reference[name] != netlist[name]:
        faults.append(f"{name} is {reference[name]} in release 4.0 and {netlist[name]} in the netlist")
if faults:
    for fault in faults:
        print(f"eqcheck_release_4: name map: {fault}")
    sys.exit(6)
kinds = sorted(set(reference.values()))
counts = ", ".join(f"{list(reference.values()).count(kind)} {kind}" for kind in kinds)
print(f"eqcheck_release_4: name map holds, the netlist's macros and clock gates pair by name ({counts})")
open(out_path, "w").write(text)
EOF
if [ "$status" -ne 0 ]; then
  echo "eqcheck_release_4: FAIL, the name map does not match the netlist (exit 6)"
  exit 6
fi
mv "$work/in/release.v.boxes" "$work/in/ref.v.boxes"
rm "$work/in/release.v"

# Let an x of the reference take any value where the findings show one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
  echo "eqcheck_release_4: the reference holds x, so it may take any value there"
fi

# Copy the stages of the netlist's own synthesis as hints
if [ ! -f "$stages/ladder.txt" ]; then
  echo "eqcheck_release_4: FAIL, no synthesis stages in $stages"
  exit 4
fi
cp -r "$stages" "$work/in/stages"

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

# Run the proof under a hard limit past the checker's own budget
echo "eqcheck_release_4: proving, at most $budget s"
status=0
(cd "$work" && timeout --kill-after=30 $((budget + 120)) eqcheck --config job.yaml > out/run.txt 2>&1) || status=$?
grep -h 'Verdict' "$work/out/run.txt" | sed 's/.*\] //' | cut -c1-160 || true

# Count the compare points, and fail a pass that left any of them unmatched or open
python3 - "$work/out/report.json" "$status" <<'EOF' || status=$?
import json
import sys

path, status = sys.argv[1], int(sys.argv[2])
try:
    report = json.load(open(path))
    golden, candidate = (design["compare_points"] for design in report["designs"])
    comparison = report["comparison"]
    seconds = report["resources"]["wall_s"]
except (OSError, KeyError, ValueError):
    print("eqcheck_release_4: no report")
    sys.exit(status or 7)
print(f"eqcheck_release_4: {golden['collected']} compare points ({golden['top_outputs']} outputs, "
      f"{golden['sequential_inputs']} register inputs, {golden['other']} macro pins), "
      f"{comparison['compare_points_compared']} compared, {seconds:.0f} s")
if status != 0:
    sys.exit(status)

faults = []
for role, points in (("release 4.0", golden), ("netlist", candidate)):
    for key in ("one_sided", "open", "agreed_open", "broken", "cell_mismatch", "pass_through"):
        if points[key]:
            faults.append(f"{points[key]} {key} in the {role}")
    for key, count in points["skipped"].items():
        if count:
            faults.append(f"{count} skipped as {key} in the {role}")
    if points["common"] != points["collected"]:
        faults.append(f"{points['collected'] - points['common']} unmatched in the {role}")
if comparison["compare_points_compared"] != golden["collected"]:
    faults.append(f"{comparison['compare_points_compared']} of {golden['collected']} compared")
if any(report["counted"]["instances_dropped"]):
    faults.append(f"instances dropped: {report['counted']['instances_dropped']}")
if report["verdict"] != "EQUIVALENT":
    faults.append(f"verdict {report['verdict']}")
for fault in faults:
    print(f"eqcheck_release_4: compare points: {fault}")
sys.exit(7 if faults else 0)
EOF

elapsed=$(( $(date +%s) - start ))
case $status in
  0) echo "eqcheck_release_4: PASS, the netlist equals release 4.0's RTL under the lane memory name map ($elapsed s)" ;;
  1) echo "eqcheck_release_4: FAIL, a difference was found ($elapsed s, see $work/out/eqcheck.log)" ;;
  2) echo "eqcheck_release_4: FAIL, undecided within the budget ($elapsed s, see $work/out/eqcheck.log)" ;;
  7) echo "eqcheck_release_4: FAIL, compare points were left unmatched or open ($elapsed s)" ;;
  124|137) echo "eqcheck_release_4: FAIL, the checker overran its budget and was stopped ($elapsed s)" ;;
  *) echo "eqcheck_release_4: FAIL, exit $status ($elapsed s, see $work/out/run.txt)" ;;
esac
exit "$status"

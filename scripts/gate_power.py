#!/usr/bin/env python3
# Clock gate power by unit

import argparse
import collections
import json
import os
import re
import statistics
import sys

from power_breakdown import PHYSICAL, REGISTER, TAG, UNITS, pin_info, read_activity, read_liberty, read_power, unit_of

CLOCK_PORTS = ("core_clk", "apb_clk")
TOP_ROWS = ["clock tree", "scan enable tree and scan outputs", "unattributed"]
GROUPS = ["memories", "registers", "clock gates", "clock tree buffers", "combinational"]
BIT = re.compile(r"(\[\d+\])+$")
ENABLE_TAG = re.compile(r"\$_(S?DFFC?E|DFFSRE|ALDFFE)_")


def progress(text):
    print(f"gate power: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


# instances {name: (cell, {pin: net})} and ports {port: net}
def read_def(path):
    cells = {}
    connections = collections.defaultdict(dict)
    ports = {}
    section = None
    reading = False
    pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"-\s+(\S+)\s+(\S+)", stripped)
                if match:
                    cells[plain(match.group(1))] = match.group(2)
            elif section == "nets":
                if stripped.startswith("- "):
                    net = plain(stripped.split()[1])
                    reading = True
                    stripped = stripped[2 + len(stripped.split()[1]):]
                elif not reading:
                    continue
                head = re.split(r"\s[+;]|^[+;]", stripped, maxsplit=1)
                if len(head) > 1:
                    reading = False
                for instance, pin in pair.findall(head[0]):
                    if instance == "PIN":
                        ports[plain(pin)] = net
                    else:
                        connections[plain(instance)][plain(pin)] = net
    instances = {name: (cell, connections.get(name, {})) for name, cell in cells.items()}
    return instances, ports


# the power run's Liberty list, with the folder's own macro views
def liberty_files(folder):
    with open(os.path.join(folder, "power", "power.tcl")) as stream:
        match = re.search(r"set ::so::libs \[list (.*)\]", stream.read())
    if not match:
        sys.exit(f"gate power: FAIL, no Liberty list in {folder}/power/power.tcl")
    files = []
    for path in re.findall(r'"([^"]+)"', match.group(1)):
        local = os.path.join(folder, "power", os.path.basename(path))
        files.append(local if os.path.isfile(local) else path)
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        sys.exit(f"gate power: FAIL, Liberty files missing: {missing}")
    return files


def base_name(name):
    match = TAG.match(name)
    return match.group(1) if match else name


def vote(votes):
    if not votes:
        return None, False
    best = max(votes.values())
    winners = sorted(unit for unit, count in votes.items() if count == best)
    return winners[0], len(winners) > 1


def load_run(folder, liberty_cache, allowance, tag):
    paths = {key: os.path.join(folder, relative) for key, relative in (
        ("power", "power/instances.tsv"), ("def", "layout/final.def"), ("activity", "activity/activity.tcl"),
        ("report", "report.json"), ("groups", "power/clocks.log"))}
    for path in paths.values():
        if not os.path.isfile(path):
            sys.exit(f"gate power: FAIL, {path} is missing")

    # read the inputs
    files = tuple(liberty_files(folder))
    if files not in liberty_cache:
        progress(f"{tag}: reading {len(files)} Liberty files")
        liberty_cache[files] = read_liberty(files)
    liberty = liberty_cache[files]
    progress(f"{tag}: reading {paths['power']}")
    power = read_power(paths["power"])
    progress(f"{tag}: reading {paths['def']}")
    instances, ports = read_def(paths["def"])
    progress(f"{tag}: {len(instances)} instances and {len(ports)} ports in the DEF")
    progress(f"{tag}: reading {paths['activity']}")
    activity = read_activity(paths["activity"])
    with open(paths["report"]) as stream:
        figures = json.load(stream)["figures"]

    # every instance of the power run must be in the DEF
    missing = [name for name in power if name not in instances]
    if missing:
        sys.exit(f"gate power: FAIL, {len(missing)} instances of the power run are not in the DEF, such as {missing[:3]}")

    # index drivers and loads
    drivers = {}
    loads = collections.defaultdict(list)
    outputs_of = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        if PHYSICAL.match(cell):
            continue
        for pin, net in connections.items():
            direction = pin_info(liberty, cell, pin)[0]
            if direction == "output":
                drivers[net] = (name, pin)
                outputs_of[name].append(net)
            elif direction == "input":
                loads[net].append((name, pin))
                inputs_of[name].append(net)
            elif not direction:
                sys.exit(f"gate power: FAIL, no direction for {cell}/{pin} in the Liberty files")

    # trace each clock through buffers, inverters and gates to the clock pins
    tree = {}
    gates = {}
    sinks = {}
    odd = []
    seen = set()
    for port in CLOCK_PORTS:
        if port not in ports:
            sys.exit(f"gate power: FAIL, the DEF has no port {port}")
        waiting = [(ports[port], None)]
        while waiting:
            net, gate = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                cell, connections = instances[name]
                outputs = [connections[other] for other in connections if pin_info(liberty, cell, other)[0] == "output"]
                if cell.startswith("ICG"):
                    if pin != "CLK":
                        odd.append(f"{name}/{pin}")
                        continue
                    gates[name] = {"root": port, "above": gate}
                    waiting += [(net, name) for net in outputs]
                elif REGISTER.match(cell) or cell.startswith("fake"):
                    if pin_info(liberty, cell, pin)[1]:
                        sinks[(name, pin)] = (port, gate)
                    else:
                        odd.append(f"{name}/{pin}")
                else:
                    tree[name] = gate
                    waiting += [(net, gate) for net in outputs]
    flops = {name for name, (cell, _) in instances.items() if REGISTER.match(cell)}
    macros = {name for name, (cell, _) in instances.items() if cell.startswith("fake")}
    clocked = {name for name, _ in sinks}
    progress(f"{tag}: {len(seen)} clock nets, {len(tree)} tree cells, {len(gates)} gates, "
             f"{len(clocked & flops)} of {len(flops)} flops and {len(clocked & macros)} of {len(macros)} macros reached")
    if odd:
        progress(f"{tag}: clock nets also reach {len(odd)} other pins, such as {odd[:3]}")
    nested = [name for name, entry in gates.items() if entry["above"]]
    if nested:
        progress(f"{tag}: {len(nested)} gates sit behind another gate, such as {nested[:3]}")

    # compare with the sign-off's own clock group
    with open(paths["groups"]) as stream:
        signoff_group = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", stream.read(), re.M)}
    signoff_clock = {name for name, group in signoff_group.items() if group == "clock"}
    traced = set(tree) | set(gates)
    progress(f"{tag}: sign-off clock group {len(signoff_clock)} instances, traced {len(traced)}; "
             f"only sign-off {len(signoff_clock - traced)}, only traced {len(traced - signoff_clock)}")

    # collect what sits behind each gate
    for entry in gates.values():
        entry.update(flops=[], macros=[], buffers=[])
    for (name, pin), (port, gate) in sinks.items():
        if gate:
            gates[gate]["macros" if name in macros else "flops"].append(name)
    for name, gate in tree.items():
        if gate:
            gates[gate]["buffers"].append(name)
    for name, entry in gates.items():
        votes = collections.Counter(unit_of(sink) or "unattributed" for sink in entry["flops"] + entry["macros"])
        entry["unit"], entry["tied"] = vote(votes)
        entry["unit"] = entry["unit"] or unit_of(name) or "unattributed"
        entry["kind"] = "memory" if entry["macros"] else "register"

    # sum the groups
    def group_of(name, cell):
        if cell.startswith("fake"):
            return "memories"
        if REGISTER.match(cell):
            return "registers"
        if cell.startswith("ICG"):
            return "clock gates"
        if name in tree:
            return "clock tree buffers"
        if PHYSICAL.match(cell):
            return "physical"
        return "combinational"

    group = {name: group_of(name, row[0]) for name, row in power.items()}
    sums = collections.Counter()
    counts = collections.Counter()
    leakage = 0.0
    for name, (cell, internal, switching, leak, total) in power.items():
        sums[group[name]] += total
        counts[group[name]] += 1
        leakage += leak
        if group[name] == "clock tree buffers" and tree[name]:
            sums["behind gates"] += total
            counts["behind gates"] += 1
    sums["memories"] += allowance * counts["memories"]
    if sums["physical"] > 1e-9:
        progress(f"{tag}: fill, tap and decap cells draw {sums['physical']:.6f} mW, counted as combinational")
    sums["combinational"] += sums["physical"]
    sums["leakage"] = leakage
    sums["all"] = sum(sums[name] for name in GROUPS)
    counts["all"] = sum(counts[name] for name in GROUPS)

    # check the sums against report.json
    here = {
        "macro_power_mw": sums["memories"],
        "sequential_power_mw": sums["registers"],
        "clock_power_mw": sums["clock gates"] + sums["clock tree buffers"],
        "combinational_power_mw": sums["combinational"],
        "leakage_power_mw": leakage,
        "power_mw": sums["all"],
    }
    checks = [(figure, value, figures.get(figure)) for figure, value in here.items()]
    for figure, value, reported in checks:
        difference = "no difference to take" if reported is None else f"{value - reported:+.4f} mW"
        shown = "missing" if reported is None else f"{reported:.4f} mW"
        progress(f"{tag}: {figure} here {value:.4f} mW, report.json {shown}, {difference}")
    liberty_macros = sums["memories"] - allowance * counts["memories"]
    if counts["memories"] and "macro_power_mw" in figures:
        progress(f"{tag}: report.json's macro figure less the macros' Liberty power is "
                 f"{(figures['macro_power_mw'] - liberty_macros) / counts['memories']:.4f} mW a macro, {allowance} taken")

    # give every cell a unit, gates and their trees by the registers behind them
    progress(f"{tag}: attributing cells to units")
    label = {}
    for name, (cell, _) in instances.items():
        if PHYSICAL.match(cell):
            continue
        if name in gates:
            label[name] = gates[name]["unit"]
        elif name in tree and tree[name]:
            label[name] = gates[tree[name]]["unit"]
        elif name in tree and unit_of(name) is None:
            label[name] = "clock tree"
        elif name.startswith(("scan_en_", "scan_out_")):
            label[name] = "scan enable tree and scan outputs"
        elif unit_of(name):
            label[name] = unit_of(name)
    sys.setrecursionlimit(100000)
    forward = {}
    tied = set()

    def by_loads(name):
        if name in label:
            return label[name]
        if name in forward:
            return forward[name]
        forward[name] = None
        votes = collections.Counter()
        for net in outputs_of[name]:
            for load, _ in loads.get(net, []):
                unit = by_loads(load)
                if unit and unit not in TOP_ROWS:
                    votes[unit] += 1
        forward[name], even = vote(votes)
        if even:
            tied.add(name)
        return forward[name]

    unnamed = [name for name, (cell, _) in instances.items() if name not in label and not PHYSICAL.match(cell)]
    for name in unnamed:
        by_loads(name)
    attributed = {name: forward[name] for name in unnamed if forward[name]}
    by_drivers = 0
    changed = True
    while changed:
        changed = False
        for name in unnamed:
            if name in attributed:
                continue
            votes = collections.Counter()
            for net in inputs_of[name]:
                driver = drivers.get(net)
                if driver:
                    unit = label.get(driver[0]) or attributed.get(driver[0])
                    if unit and unit not in TOP_ROWS:
                        votes[unit] += 1
            if votes:
                attributed[name], even = vote(votes)
                if even:
                    tied.add(name)
                by_drivers += 1
                changed = True
    for name in unnamed:
        label[name] = attributed.get(name, "unattributed")
    left = sum(1 for name in unnamed if label[name] == "unattributed")
    progress(f"{tag}: {len(unnamed)} unnamed cells, {len(unnamed) - by_drivers - left} by loads, {by_drivers} by drivers, "
             f"{left} left, {len(tied)} between equal votes")

    # sum the units
    units = collections.defaultdict(collections.Counter)
    for name, (cell, internal, switching, leak, total) in power.items():
        if group[name] == "physical":
            continue
        entry = units[label[name]]
        kind = group[name]
        if kind == "memories":
            entry["memories"] += total + allowance
        elif kind == "registers":
            entry["registers"] += total
            entry["flops"] += 1
        elif kind in ("clock gates", "clock tree buffers"):
            entry["clock"] += total
        else:
            entry["combinational"] += total
        entry["total"] += total + (allowance if kind == "memories" else 0.0)

    return {
        "folder": folder, "power": power, "activity": activity, "instances": instances, "tree": tree, "gates": gates,
        "sinks": sinks, "drivers": drivers, "loads": loads, "flops": flops, "macros": macros, "group": group,
        "sums": sums, "counts": counts, "checks": checks, "units": units, "label": label, "clock_nets": len(seen),
        "signoff_clock_only": sorted(signoff_clock - traced), "traced_clock_only": sorted(traced - signoff_clock),
    }


def pin_activity(activity, pin):
    return activity.get(pin, (0.0, 0.0))


def simple_table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(title, text, note=""):
    parts = [title, "-" * len(title), ""]
    if note:
        parts += [note, ""]
    return "\n".join(parts + [text, "", ""])


def mw(value, digits=3):
    return f"{value:.{digits}f}"


def share(value):
    return f"{100 * value:.1f}%"


def unit_order():
    order = []
    for _, unit in UNITS:
        if unit not in order:
            order.append(unit)
    return order + TOP_ROWS


def main():
    parser = argparse.ArgumentParser(
        description="Clock gates, power by group and unit, and quiet registers of a sign-off power run")
    parser.add_argument("--signoff", required=True,
                        help="sign-off folder of the run to report (power/, layout/, activity/, report.json)")
    parser.add_argument("--old", help="sign-off folder of an earlier run to compare with")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--allowance", type=float, default=0.22, help="sign-off power added to each macro, mW")
    parser.add_argument("--quiet", type=float, default=0.02, help="most output transitions a cycle for a quiet register")
    parser.add_argument("--top", type=int, default=30, help="registers listed by name")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference to report.json, mW")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # read both runs
    liberty_cache = {}
    new = load_run(arguments.signoff, liberty_cache, arguments.allowance, "new")
    old = load_run(arguments.old, liberty_cache, arguments.allowance, "old") if arguments.old else None
    order = unit_order()

    # match registers to the old run by name, then by name without the cell tag
    old_by_base = {}
    if old:
        for name in old["flops"]:
            old_by_base.setdefault(base_name(name), name)

    def old_name(name):
        return name if name in old["power"] else old_by_base.get(base_name(name))

    # share of the main tree's last buffer that feeds a clock pin
    def leaf_share(run, name, pin):
        net = run["instances"][name][1].get(pin)
        driver = run["drivers"].get(net)
        if not driver or driver[0] not in run["tree"] or run["tree"][driver[0]]:
            return 0.0
        return run["power"][driver[0]][4] / len(run["loads"][net])

    # figures of each gate
    activity = new["activity"]
    power = new["power"]
    rows = []
    for name, entry in sorted(new["gates"].items()):
        clock_rate = activity[entry["root"]][0]
        enable = pin_activity(activity, f"{name}.ENA")[1]
        runs = pin_activity(activity, f"{name}.GCLK")[0] / clock_rate if clock_rate else 0.0
        registers_mw = sum(power[flop][4] for flop in entry["flops"])
        buffers_mw = sum(power[buffer][4] for buffer in entry["buffers"])
        matched = [old_name(flop) for flop in entry["flops"]] if old else []
        old_mw = sum(old["power"][flop][4] for flop in matched if flop)
        old_leaf = sum(leaf_share(old, flop, "CLK") for flop in matched if flop)
        if old and name in old["gates"]:
            old_mw += old["power"][name][4]
            old_mw += sum(old["power"][buffer][4] for buffer, above in old["tree"].items() if above == name)
        names = collections.Counter(BIT.sub("", base_name(flop)) for flop in entry["flops"])
        rows.append({
            "gate": name, "cell": new["instances"][name][0], "kind": entry["kind"], "unit": entry["unit"],
            "tied": entry["tied"], "bits": len(entry["flops"]), "macros": sorted(entry["macros"]),
            "buffers": len(entry["buffers"]), "enable": enable, "runs": runs, "registers_mw": registers_mw,
            "gate_mw": power[name][4], "buffers_mw": buffers_mw, "now_mw": registers_mw + power[name][4] + buffers_mw,
            "new_gate": old is not None and name not in old["instances"],
            "old_mw": old_mw, "unmatched": matched.count(None),
            "registers": ", ".join(register for register, _ in names.most_common(3)),
            "leaf_mw": leaf_share(new, name, "CLK"), "old_leaf_mw": old_leaf,
        })
    register_rows = [row for row in rows if row["kind"] == "register"]
    memory_rows = [row for row in rows if row["kind"] == "memory"]
    empty = [row["gate"] for row in register_rows if not row["bits"]]
    progress(f"{len(register_rows)} register gates, {len(memory_rows)} memory gates, {len(empty)} with nothing behind them")
    unmatched = sum(row["unmatched"] for row in register_rows)
    if old:
        matched = sum(row["bits"] for row in register_rows) - unmatched
        progress(f"{matched} gated flops matched to the old run by name, {unmatched} not")
    tied_gates = [row["gate"] for row in register_rows if row["tied"]]
    if tied_gates:
        progress(f"{len(tied_gates)} gates split evenly between units, decided by name order: {tied_gates[:5]}")

    # register gates by unit
    header = ["Unit", "Gates"] + (["New"] if old else []) + [
        "Bits", "Bits a gate (min/median/max)", "Enable high", "Clock runs", "Registers mW", "Gates mW",
        "Buffers mW", "Now mW"] + (["Old mW", "Saving mW", "Leaf now mW", "Leaf old mW", "Saving with leaf mW"] if old else [])
    table_rows = []
    by_unit = collections.defaultdict(list)
    for row in register_rows:
        by_unit[row["unit"]].append(row)

    def gate_cells(label, members):
        bits = [row["bits"] for row in members]
        weight = sum(bits) or 1
        now = sum(row["now_mw"] for row in members)
        cells = [label, len(members)]
        if old:
            cells.append(sum(row["new_gate"] for row in members))
        cells += [sum(bits), f"{min(bits)}/{statistics.median(bits):g}/{max(bits)}",
                  share(sum(row["enable"] * row["bits"] for row in members) / weight),
                  share(sum(row["runs"] * row["bits"] for row in members) / weight),
                  mw(sum(row["registers_mw"] for row in members)), mw(sum(row["gate_mw"] for row in members)),
                  mw(sum(row["buffers_mw"] for row in members)), mw(now)]
        if old:
            before = sum(row["old_mw"] for row in members)
            leaf_now = sum(row["leaf_mw"] for row in members)
            leaf_old = sum(row["old_leaf_mw"] for row in members)
            cells += [mw(before), mw(before - now), mw(leaf_now), mw(leaf_old), mw(before + leaf_old - now - leaf_now)]
        return cells, now

    savings = {}
    for unit in sorted(by_unit, key=lambda unit: order.index(unit) if unit in order else len(order)):
        cells, now = gate_cells(unit, by_unit[unit])
        table_rows.append(cells)
        if old:
            savings[unit] = sum(row["old_mw"] for row in by_unit[unit]) - now
    if register_rows:
        table_rows.append(gate_cells("all", register_rows)[0])
    register_table = simple_table(header, table_rows)

    # gates that cost more than they save
    losing = sorted((row for row in register_rows if old and row["old_mw"] < row["now_mw"]),
                    key=lambda row: row["old_mw"] - row["now_mw"])
    loss = sum(row["now_mw"] - row["old_mw"] for row in losing)
    header = ["Gate", "Unit", "Registers", "Bits", "Enable high", "Now mW", "Old mW", "Saving mW", "Saving with leaf mW"]
    table_rows = []
    for row in losing:
        now = row["now_mw"]
        table_rows.append([row["gate"], row["unit"], row["registers"], row["bits"], share(row["enable"]), mw(now),
                           mw(row["old_mw"]), mw(row["old_mw"] - now),
                           mw(row["old_mw"] + row["old_leaf_mw"] - now - row["leaf_mw"])])
    losing_table = simple_table(header, table_rows) if table_rows else "None."
    if old:
        progress(f"{len(losing)} register gates draw more than their registers did, by {mw(loss)} mW")

    # memory gates
    def memory_clock(run, macro, gate):
        wrapper = macro.rsplit(".", 1)[0] + "."
        cells = {name for name in run["tree"] if name.startswith(wrapper)}
        cells |= {name for name in run["gates"] if name.startswith(wrapper)}
        if gate:
            cells |= {gate} | {name for name, above in run["tree"].items() if above == gate}
        return sum(run["power"][name][4] for name in cells if name in run["power"])

    header = ["Gate", "Macro", "Enable high", "Clock runs", "Macro mW", "Clock cells mW"] + (
        ["Old macro mW", "Old clock cells mW", "Saving mW"] if old else [])
    table_rows = []
    memory_saving = 0.0
    memory_sums = collections.Counter()
    for row in sorted(memory_rows, key=lambda row: row["gate"]):
        for macro in row["macros"]:
            now_macro = power[macro][4]
            now_clock = memory_clock(new, macro, row["gate"])
            cells = [row["gate"], macro, share(row["enable"]), share(row["runs"]), mw(now_macro), mw(now_clock)]
            memory_sums.update({"macro": now_macro, "clock": now_clock})
            if old:
                old_gate = next((name for name, entry in old["gates"].items() if macro in entry["macros"]), None)
                old_macro = old["power"][macro][4] if macro in old["power"] else float("nan")
                old_clock = memory_clock(old, macro, old_gate)
                saving = old_macro + old_clock - now_macro - now_clock
                memory_saving += saving
                memory_sums.update({"old macro": old_macro, "old clock": old_clock})
                cells += [mw(old_macro), mw(old_clock), mw(saving)]
            table_rows.append(cells)
    if memory_rows:
        cells = ["all", "", "", "", mw(memory_sums["macro"]), mw(memory_sums["clock"])]
        if old:
            cells += [mw(memory_sums["old macro"]), mw(memory_sums["old clock"]), mw(memory_saving)]
            progress(f"memory gates save {mw(memory_saving)} mW")
        table_rows.append(cells)
    memory_table = simple_table(header, table_rows)

    # groups before and after
    labels = {"memories": "memories (with the allowance)", "registers": "registers", "clock gates": "clock gates",
              "clock tree buffers": "clock tree buffers", "behind gates": "of them behind gates",
              "combinational": "combinational", "all": "all", "leakage": "leakage (within the groups)"}
    header = ["Group"] + (["Old cells", "Old mW"] if old else []) + ["Cells", "mW"] + (["Change mW"] if old else [])
    table_rows = []
    for key in GROUPS[:4] + ["behind gates", "combinational", "all", "leakage"]:
        cells = [labels[key]]
        count = "" if key == "leakage" else new["counts"][key]
        if old:
            cells += ["" if key == "leakage" else old["counts"][key], mw(old["sums"][key], 2)]
        cells += [count, mw(new["sums"][key], 2)]
        if old:
            cells.append(f"{new['sums'][key] - old['sums'][key]:+.2f}")
        table_rows.append(cells)
    group_table = simple_table(header, table_rows)

    # units before and after
    columns = ["registers", "memories", "clock", "combinational", "total"]
    header = ["Unit"]
    for column in columns:
        header += ([f"{column.capitalize()} old", "new"] if old else [f"{column.capitalize()} mW"])
    if old:
        header.append("Change mW")
    table_rows = []
    present = set(new["units"]) | (set(old["units"]) if old else set())
    ranked = sorted(present, key=lambda unit: -(old or new)["units"][unit]["total"])
    grand = {"old": collections.Counter(), "new": collections.Counter()}
    for unit in ranked:
        cells = [unit]
        for column in columns:
            if old:
                cells.append(mw(old["units"][unit][column], 2))
            cells.append(mw(new["units"][unit][column], 2))
        if old:
            cells.append(f"{new['units'][unit]['total'] - old['units'][unit]['total']:+.2f}")
            grand["old"].update(old["units"][unit])
        grand["new"].update(new["units"][unit])
        table_rows.append(cells)
    cells = ["all"]
    for column in columns:
        if old:
            cells.append(mw(grand["old"][column], 2))
        cells.append(mw(grand["new"][column], 2))
    if old:
        cells.append(f"{grand['new']['total'] - grand['old']['total']:+.2f}")
    table_rows.append(cells)
    unit_table = simple_table(header, table_rows)

    # registers clocked every cycle that rarely change
    quiet = []
    clocked_full = collections.Counter()
    register_mw = collections.Counter()
    for (name, pin), (port, gate) in new["sinks"].items():
        if name not in new["flops"] or name.startswith("spare_"):
            continue
        unit = new["label"][name]
        register_mw[unit] += power[name][4]
        clock_rate = activity[port][0]
        if pin_activity(activity, f"{name}.{pin}")[0] < 0.99 * clock_rate:
            continue
        clocked_full[unit] += 1
        cycles = clock_rate / 2
        cell, connections = new["instances"][name]
        outputs = [other for other in connections if other in ("Q", "QN")]
        toggles = max((pin_activity(activity, f"{name}.{other}")[0] for other in outputs), default=0.0) / cycles
        if toggles < arguments.quiet:
            quiet.append((name, unit, toggles, power[name][4], bool(ENABLE_TAG.search(name))))
    progress(f"{sum(clocked_full.values())} flops clocked every cycle, {len(quiet)} of them change in under "
             f"{100 * arguments.quiet:g}% of cycles ({mw(sum(entry[3] for entry in quiet))} mW)")
    by_unit = collections.defaultdict(list)
    for entry in quiet:
        by_unit[entry[1]].append(entry)
    header = ["Unit", "Clocked every cycle", "Quiet", "Quiet mW", "Of them with an enable", "Share of the unit's registers"]
    table_rows = []
    for unit in sorted(by_unit, key=lambda unit: -sum(entry[3] for entry in by_unit[unit])):
        members = by_unit[unit]
        total = sum(entry[3] for entry in members)
        table_rows.append([unit, clocked_full[unit], len(members), mw(total), sum(entry[4] for entry in members),
                           share(total / register_mw[unit]) if register_mw[unit] else "-"])
    table_rows.append(["all", sum(clocked_full.values()), len(quiet), mw(sum(entry[3] for entry in quiet)),
                       sum(entry[4] for entry in quiet), share(sum(entry[3] for entry in quiet) / sum(register_mw.values()))])
    quiet_unit_table = simple_table(header, table_rows)
    by_name = collections.defaultdict(list)
    for entry in quiet:
        by_name[BIT.sub("", base_name(entry[0]))].append(entry)
    header = ["Register", "Unit", "Bits", "With an enable", "Transitions a cycle", "mW"]
    table_rows = []
    ranked = sorted(by_name, key=lambda register: -sum(entry[3] for entry in by_name[register]))
    for register in ranked[:arguments.top]:
        members = by_name[register]
        table_rows.append([register, members[0][1], len(members), sum(entry[4] for entry in members),
                           f"{sum(entry[2] for entry in members) / len(members):.4f}", mw(sum(entry[3] for entry in members))])
    quiet_name_table = simple_table(header, table_rows)

    # sums against report.json
    header = ["Run", "Figure", "Here mW", "report.json mW", "Difference mW"]
    table_rows = []
    for tag, run in (("new", new), ("old", old)):
        if run is None:
            continue
        for figure, value, reported in run["checks"]:
            table_rows.append([tag, figure, mw(value, 4), "-" if reported is None else mw(reported, 4),
                               "-" if reported is None else f"{value - reported:+.4f}"])
    check_table = simple_table(header, table_rows)

    # write the tables
    window = f"The power window of ``{arguments.signoff}``"
    with open(os.path.join(arguments.out, "clock_gates.rst"), "w") as stream:
        note = ("Enable high and clock runs are means over the gates, weighted by bits. "
                "Buffers are the tree cells between a gate and its registers.")
        if old:
            note += (" Old is the same registers in the old run, with the gate and its buffers there "
                     "where the gate already existed. Leaf is an estimate of the main tree's share: "
                     "each clock pin's share of the tree buffer that drives it (the gate's clock pin now, "
                     "the registers' clock pins in the old run).")
        stream.write(section("Register clock gates by unit", register_table, note))
        if old:
            stream.write(section("Register gates with a loss", losing_table))
        stream.write(section("Memory clock gates", memory_table,
                             "Macro power is Liberty power without the allowance. Clock cells are the gate, "
                             "the buffers behind it and the wrapper's clock cells."))
    with open(os.path.join(arguments.out, "power_by_group.rst"), "w") as stream:
        stream.write(section("Power by group", group_table))
        stream.write(section("Power by unit", unit_table,
                             "A unit's clock column holds its gates, the buffers behind them and its wrapper buffers."))
        stream.write(section("Against report.json", check_table))
    with open(os.path.join(arguments.out, "quiet_registers.rst"), "w") as stream:
        stream.write(section("Quiet registers by unit", quiet_unit_table,
                             f"{window}: registers whose clock pin runs every cycle and whose output changes in under "
                             f"{100 * arguments.quiet:g}% of cycles. Spare flops are left out."))
        stream.write(section(f"Quiet registers by name, top {arguments.top}", quiet_name_table))
    with open(os.path.join(arguments.out, "gates.tsv"), "w") as stream:
        keys = ["gate", "cell", "kind", "unit", "registers", "bits", "buffers", "enable", "runs", "registers_mw", "gate_mw",
                "buffers_mw", "now_mw", "leaf_mw", "old_mw", "old_leaf_mw", "unmatched", "new_gate"]
        stream.write("\t".join(keys) + "\n")
        for row in rows:
            stream.write("\t".join(str(row[key]) for key in keys) + "\n")
    summary = {
        "signoff": arguments.signoff, "old": arguments.old,
        "register_gates": len(register_rows), "memory_gates": len(memory_rows), "empty_gates": empty,
        "unmatched_flops": unmatched, "tied_gates": tied_gates, "saving_by_unit_mw": savings,
        "memory_saving_mw": memory_saving if old else None, "losing_gates": [row["gate"] for row in losing],
        "quiet_mw": sum(entry[3] for entry in quiet),
        "quiet_by_name": {register: [len(by_name[register]), sum(entry[3] for entry in by_name[register])]
                          for register in ranked[:arguments.top]},
        "checks": {tag: run["checks"] for tag, run in (("new", new), ("old", old)) if run},
        "signoff_clock_only": {tag: run["signoff_clock_only"] for tag, run in (("new", new), ("old", old)) if run},
        "traced_clock_only": {tag: run["traced_clock_only"] for tag, run in (("new", new), ("old", old)) if run},
    }
    with open(os.path.join(arguments.out, "gate_power.json"), "w") as stream:
        json.dump(summary, stream, indent=1)
    progress(f"wrote clock_gates.rst, power_by_group.rst, quiet_registers.rst, gates.tsv and gate_power.json "
             f"to {arguments.out}")
    for text in (register_table, losing_table, memory_table, group_table, unit_table, check_table,
                 quiet_unit_table, quiet_name_table):
        print()
        print(text)

    # fail on a figure that differs from report.json or is missing there
    failed = [f"{tag} {figure}" for tag, run in (("new", new), ("old", old)) if run
              for figure, value, reported in run["checks"] if reported is None or abs(value - reported) > arguments.tolerance]
    if failed:
        progress(f"FAIL, these sums differ from report.json by more than {arguments.tolerance} mW: {', '.join(failed)}")
        return 1
    progress(f"PASS, every sum is within {arguments.tolerance} mW of report.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Power by group, unit and load enable

import argparse
import collections
import glob
import gzip
import json
import os
import re
import sys

# Units by instance name prefix; the first match counts
UNITS = [
    ("u_front_end.u_spec_input.", "spectrum input"),
    ("u_front_end.u_accumulator.", "accumulator"),
    ("u_front_end.", "front end, other"),
    ("u_eigensolver.u_seq.", "sequencer"),
    ("u_eigensolver.u_harvest.", "harvest"),
    ("u_eigensolver.u_vector.", "vectoring CORDIC"),
    ("u_eigensolver.u_rotate.", "rotation CORDIC"),
    ("u_eigensolver.u_lane.", "rotation lane"),
    ("u_eigensolver.g_bank[", "matrix banks"),
    ("u_eigensolver.", "eigensolver, other"),
    ("u_imager.u_steering.", "steering"),
    ("u_imager.g_lane[0].", "projection lane 0"),
    ("u_imager.g_lane[1].", "projection lane 1"),
    ("u_imager.g_lane[2].", "projection lane 2"),
    ("u_imager.g_lane[3].", "projection lane 3"),
    ("u_imager.u_scaling.", "scaling"),
    ("u_imager.u_map_out.", "map output"),
    ("u_imager.", "imager, other"),
    ("u_regs.", "register file"),
    ("u_apb_bridge.", "APB bridge"),
    ("u_core_reset.", "reset synchronizers"),
    ("u_apb_reset.", "reset synchronizers"),
    ("u_responder_reset.", "reset synchronizers"),
    ("spare_", "spare cells"),
]
TOP_ROWS = ["clock tree", "scan enable tree and scan outputs", "unattributed"]

REGISTER = re.compile(r"^(DFF|SDF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TAG = re.compile(r"^(.*)\$(_[A-Z0-9_]+_)$")
ALLOWANCE_MW = 0.22


def progress(text):
    print(f"power: {text}", flush=True)


def read_liberty(paths):
    """{cell: {pin or bus: (direction, is_clock)}}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt", errors="replace") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {})
                    pin = None
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    cells[cell].setdefault(pin, ["", False])
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin:
                    cells[cell][pin][0] = match.group(1)
                    continue
                if re.match(r"\s*clock\s*:\s*\"?true", line) and cell and pin:
                    cells[cell][pin][1] = True
    return cells


def pin_info(liberty, cell, pin):
    pins = liberty.get(cell, {})
    found = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
    return found or ["", False]


def plain(name):
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    """Ports {bit: direction} and instances {name: (cell, {pin: net})}."""
    with open(path) as stream:
        text = stream.read()
    ports = {}
    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            direction, high, low, name = match.groups()
            name = plain(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if keyword in ("module", "wire", "endmodule", "assign", "supply0", "supply1"):
            if keyword == "assign":
                sys.exit(f"power: FAIL, the netlist has an assign, which this reader does not follow: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        connections = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                items = [item.strip() for item in value[1:-1].split(",")]
                for index, item in enumerate(reversed(items)):
                    if not re.match(r"\d+'", item):
                        connections[f"{pin}[{index}]"] = plain(item)
            elif not re.match(r"\d+'", value):
                connections[pin] = plain(value)
        instances[plain(name)] = (cell, connections)
    return ports, instances


def read_power(path):
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power: FAIL, {path} has an unexpected header {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:6]])
    return power


def read_activity(path):
    """{pin with '.' before the pin name: (transitions per s, share of time high)}"""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_record(path):
    """{register instance without its tag: (source, detail)}"""
    record = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6 or fields[1] != "kept":
                continue
            match = TAG.match(fields[2])
            record[match.group(1) if match else fields[2]] = (fields[0], fields[5])
    return record


def unit_of(name):
    for prefix, label in UNITS:
        if name.startswith(prefix):
            return label
    return None


def fmt(value, digits=3):
    return f"{value:.{digits}f}"


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" if index == 0 else "---:" for index in range(len(header))) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Split a sign-off power run by group, by unit and by load enable")
    parser.add_argument("--signoff", required=True, help="the sign-off configuration's folder (power/, layout/, activity/)")
    parser.add_argument("--record", required=True, help="register record of a synthesis with every enable gated")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the power corner")
    parser.add_argument("--out", required=True, help="folder for the tables")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    power_path = os.path.join(arguments.signoff, "power", "instances.tsv")
    netlist_path = os.path.join(arguments.signoff, "layout", "final.v")
    groups_path = os.path.join(arguments.signoff, "power", "clocks.log")
    report_path = os.path.join(arguments.signoff, "report.json")
    activity_path = os.path.join(arguments.signoff, "activity", "activity.tcl")
    for path in (power_path, netlist_path, groups_path, report_path, activity_path, arguments.record):
        if not os.path.isfile(path):
            sys.exit(f"power: FAIL, {path} is missing")

    # read the inputs
    progress(f"reading {power_path}")
    power = read_power(power_path)
    progress(f"{len(power)} instances, {fmt(sum(row[4] for row in power.values()))} mW from Liberty")
    liberty_files = [path for pattern in arguments.liberty for path in sorted(glob.glob(pattern))]
    progress(f"reading {len(liberty_files)} Liberty files")
    liberty = read_liberty(liberty_files)
    progress(f"reading {netlist_path}")
    ports, instances = read_netlist(netlist_path)
    progress(f"{len(instances)} instances and {len(ports)} port bits in the netlist")
    with open(report_path) as stream:
        figures = json.load(stream)["figures"]

    # every logic instance of the power run must be in the netlist
    missing = [name for name, row in power.items() if name not in instances and not PHYSICAL.match(row[0])]
    if missing:
        sys.exit(f"power: FAIL, {len(missing)} instances of the power run are not in the netlist, such as {missing[:3]}")

    # index drivers and loads
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            direction = pin_info(liberty, cell, pin)[0]
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads[net].append((name, pin))
            elif not direction:
                sys.exit(f"power: FAIL, no direction for {cell}/{pin} in the Liberty files")

    # trace the clock nets from the clock ports through buffers, inverters and gates
    progress("tracing clock nets from core_clk and apb_clk")
    clock_nets = set()
    tree = set()
    gates = set()
    sinks = collections.Counter()
    odd = []
    waiting = [port for port in ("core_clk", "apb_clk") if port in ports]
    while waiting:
        net = waiting.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads.get(net, []):
            cell, connections = instances[name]
            outputs = [connections[other] for other in connections if pin_info(liberty, cell, other)[0] == "output"]
            if cell.startswith("ICG"):
                if pin != "CLK":
                    odd.append(f"{name}/{pin}")
                gates.add(name)
                waiting += outputs
            elif REGISTER.match(cell) or cell.startswith("fake"):
                if pin_info(liberty, cell, pin)[1]:
                    sinks[cell.split("_")[0]] += 1
                else:
                    odd.append(f"{name}/{pin}")
            else:
                tree.add(name)
                waiting += outputs
    progress(f"{len(clock_nets)} clock nets, {len(tree)} tree cells, {len(gates)} gates, sinks {dict(sinks)}")
    if odd:
        progress(f"clock nets also reach {len(odd)} other pins, such as {odd[:3]}")

    # compare with the sign-off's own clock and register groups
    with open(groups_path) as stream:
        log = stream.read()
    signoff_group = {name: group for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M)}
    signoff_clock = {name for name, group in signoff_group.items() if group == "clock"}
    macros = {name for name, row in power.items() if row[0].startswith("fake")}
    for name in macros:
        signoff_group[name] = "macro"
    traced_clock = tree | gates
    progress(f"sign-off clock group {len(signoff_clock)} instances, traced {len(traced_clock)}; "
             f"only sign-off {len(signoff_clock - traced_clock)}, only traced {len(traced_clock - signoff_clock)}")

    # sum the groups
    def kind(name, cell):
        if cell.startswith("fake"):
            return "memories"
        if REGISTER.match(cell):
            return "registers"
        if cell.startswith("ICG"):
            return "clock gates"
        if name in tree:
            return "clock tree buffers"
        if PHYSICAL.match(cell):
            return "fill, tap and decap"
        return "combinational"

    kinds = ["memories", "registers", "clock gates", "clock tree buffers", "combinational", "fill, tap and decap"]
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in kinds}
    signoff_sums = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in power.items():
        entry = sums[kind(name, cell)]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
        signoff_sums[signoff_group.get(name, "combinational")] += total
    signoff_sums["macro"] += ALLOWANCE_MW * len(macros)
    total_liberty = sum(entry[4] for entry in sums.values())
    total_leakage = sum(entry[3] for entry in sums.values())
    allowance = ALLOWANCE_MW * len(macros)

    rows = []
    for group in kinds:
        count, internal, switching, leakage, total = sums[group]
        extra = allowance if group == "memories" else 0.0
        rows.append([group, count, fmt(internal), fmt(switching), fmt(leakage), fmt(total), fmt(total + extra),
                     f"{100 * (total + extra) / (total_liberty + allowance):.1f}%"])
    rows.append(["all", sum(entry[0] for entry in sums.values()), fmt(sum(e[1] for e in sums.values())),
                 fmt(sum(e[2] for e in sums.values())), fmt(total_leakage), fmt(total_liberty),
                 fmt(total_liberty + allowance), "100.0%"])
    group_table = table(["group", "instances", "internal mW", "switching mW", "leakage mW", "Liberty mW",
                         "with allowance mW", "share"], rows)

    # map the groups onto the sign-off's figures
    mine = {
        "macro_power_mw": sums["memories"][4] + allowance,
        "sequential_power_mw": sums["registers"][4],
        "clock_power_mw": sums["clock gates"][4] + sums["clock tree buffers"][4],
        "combinational_power_mw": sums["combinational"][4] + sums["fill, tap and decap"][4],
        "leakage_power_mw": total_leakage,
        "power_mw": total_liberty + allowance,
    }
    recomputed = {
        "macro_power_mw": signoff_sums["macro"],
        "sequential_power_mw": signoff_sums["sequential"],
        "clock_power_mw": signoff_sums["clock"],
        "combinational_power_mw": signoff_sums["combinational"],
        "leakage_power_mw": total_leakage,
        "power_mw": total_liberty + allowance,
    }
    names = {"macro_power_mw": "memories + 0.22 mW x 10", "sequential_power_mw": "registers",
             "clock_power_mw": "clock gates + clock tree buffers", "combinational_power_mw": "combinational",
             "leakage_power_mw": "leakage column, all instances", "power_mw": "all + 2.2 mW"}
    rows = []
    for figure, value in mine.items():
        rows.append([figure, names[figure], fmt(value, 4), fmt(recomputed[figure], 4), fmt(figures[figure], 4),
                     f"{value - figures[figure]:+.4f}"])
    check_table = table(["report.json figure", "groups here", "here mW", "sign-off groups on instances.tsv mW",
                         "report.json mW", "here - report"], rows)
    for figure, value in recomputed.items():
        if abs(value - figures[figure]) > 1e-6:
            sys.exit(f"power: FAIL, {figure} from instances.tsv and clocks.log is {value}, report.json holds {figures[figure]}")
    progress("the sign-off's groups on instances.tsv give report.json's figures exactly")

    # give every unnamed cell the unit that most of its loads belong to
    progress("attributing unnamed cells to units by their loads")
    label = {}
    for name, (cell, _) in instances.items():
        if name in tree and unit_of(name) is None:
            label[name] = "clock tree"
        elif name.startswith(("scan_en_", "scan_out_")):
            label[name] = "scan enable tree and scan outputs"
        elif unit_of(name):
            label[name] = unit_of(name)
    outputs_of = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            direction = pin_info(liberty, cell, pin)[0]
            if direction == "output":
                outputs_of[name].append(net)
            elif direction == "input":
                inputs_of[name].append(net)
    sys.setrecursionlimit(100000)
    forward = {}
    tied = set()

    def vote(name, votes):
        if not votes:
            return None
        best = max(votes.values())
        winners = sorted(unit for unit, count in votes.items() if count == best)
        if len(winners) > 1:
            tied.add(name)
        return winners[0]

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
        forward[name] = vote(name, votes)
        return forward[name]

    unnamed = [name for name in instances if name not in label]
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
                attributed[name] = vote(name, votes)
                by_drivers += 1
                changed = True
    for name in unnamed:
        label[name] = attributed.get(name, "unattributed")
    attributed_mw = sum(power[name][4] for name in unnamed if name in power)
    left = sum(1 for name in unnamed if label[name] == "unattributed")
    tied_mw = sum(power[name][4] for name in tied if name in power)
    progress(f"{len(unnamed)} unnamed cells ({fmt(attributed_mw)} mW): {len(unnamed) - by_drivers - left} by loads, "
             f"{by_drivers} by drivers, {left} left; {len(tied)} decided between equal votes ({fmt(tied_mw)} mW)")

    # sum the units
    order = []
    for _, unit in UNITS:
        if unit not in order:
            order.append(unit)
    order += TOP_ROWS
    units = {unit: collections.Counter() for unit in order}
    for name, (cell, internal, switching, leakage, total) in power.items():
        if PHYSICAL.match(cell):
            continue
        unit = label[name]
        entry = units[unit]
        entry["cells"] += 1
        entry["unnamed cells"] += name in attributed
        group = kind(name, cell)
        if group == "registers":
            entry["flops"] += 1
            entry["registers"] += total
        elif group == "memories":
            entry["memories"] += total + ALLOWANCE_MW
        elif group in ("clock gates", "clock tree buffers"):
            entry["clock"] += total
        else:
            entry["combinational"] += total
            if name in attributed:
                entry["unnamed mW"] += total
        entry["total"] += total + (ALLOWANCE_MW if group == "memories" else 0.0)
        entry["leakage"] += leakage
    rows = []
    grand = collections.Counter()
    for unit in sorted(order, key=lambda unit: -units[unit]["total"]):
        entry = units[unit]
        if not entry["cells"]:
            continue
        grand.update(entry)
        rows.append([unit, entry["cells"], entry["unnamed cells"], entry["flops"], fmt(entry["registers"], 2),
                     fmt(entry["combinational"], 2), fmt(entry["unnamed mW"], 2), fmt(entry["memories"], 2),
                     fmt(entry["clock"], 2), fmt(entry["leakage"], 2), fmt(entry["total"], 2)])
    rows.append(["all", grand["cells"], grand["unnamed cells"], grand["flops"], fmt(grand["registers"], 2),
                 fmt(grand["combinational"], 2), fmt(grand["unnamed mW"], 2), fmt(grand["memories"], 2),
                 fmt(grand["clock"], 2), fmt(grand["leakage"], 2), fmt(grand["total"], 2)])
    unit_table = table(["unit", "cells", "of them unnamed", "flops", "registers mW", "combinational mW",
                        "of it unnamed mW", "memories mW", "clock mW", "leakage mW", "total mW"], rows)

    # split the flops by load enable
    progress(f"reading {arguments.record}")
    record = read_record(arguments.record)
    activity = read_activity(activity_path)
    clock_rate = activity["core_clk"][0] / 2
    flops = {name: row for name, row in power.items() if REGISTER.match(row[0])}
    matched = 0
    columns = ["gated", "behind an RTL gate", "no gate, enable in the netlist", "no gate, no enable"]
    enables = {unit: {column: [0, 0.0, 0.0] for column in columns} for unit in order}
    for name, row in flops.items():
        match = TAG.match(name)
        base, tag = (match.group(1), match.group(2)) if match else (name, "")
        if base not in record:
            continue
        matched += 1
        detail = record[base][1]
        if detail.startswith("behind the clock gate clockgate"):
            column = "gated"
        elif detail.startswith("behind the clock gate"):
            column = "behind an RTL gate"
        elif tag.startswith("_DFFE"):
            column = "no gate, enable in the netlist"
        else:
            column = "no gate, no enable"
        toggles = activity.get(f"{name}.QN", activity.get(f"{name}.Q", (0.0, 0.0)))[0] / clock_rate
        entry = enables[label[name]][column]
        entry[0] += 1
        entry[1] += row[4]
        entry[2] += toggles
    progress(f"{matched} of {len(flops)} flops matched to the register record")
    rows = []
    sums_by_column = {column: [0, 0.0, 0.0] for column in columns}
    for unit in order:
        entry = enables[unit]
        if not sum(entry[column][0] for column in columns):
            continue
        cells = [unit]
        for column in columns:
            count, milliwatts, toggles = entry[column]
            for index, value in enumerate((count, milliwatts, toggles)):
                sums_by_column[column][index] += value
            cells += [count, fmt(milliwatts, 3), fmt(toggles / count, 3) if count else "-"]
        rows.append(cells)
    cells = ["all"]
    for column in columns:
        count, milliwatts, toggles = sums_by_column[column]
        cells += [count, fmt(milliwatts, 3), fmt(toggles / count, 3) if count else "-"]
    rows.append(cells)
    header = ["unit"]
    for column in columns:
        header += [f"{column}: flops", "mW", "Q toggles a cycle"]
    enable_table = table(header, rows)
    unmatched = [name for name in flops if (TAG.match(name).group(1) if TAG.match(name) else name) not in record]

    # write the tables
    summary = {
        "instances": len(power), "liberty_mw": total_liberty, "allowance_mw": allowance,
        "clock_nets": len(clock_nets), "tree_cells": len(tree), "gates": sorted(gates),
        "signoff_clock_only": sorted(signoff_clock - traced_clock), "traced_clock_only": sorted(traced_clock - signoff_clock),
        "clock_reaches_other_pins": odd, "unnamed_cells": len(unnamed), "unnamed_mw": attributed_mw,
        "by_drivers": by_drivers, "tied": len(tied), "tied_mw": tied_mw, "unattributed": left, "flops": len(flops), "matched": matched, "unmatched": sorted(unmatched),
        "mine": mine, "recomputed": recomputed, "clock_rate_hz": clock_rate,
    }
    with open(os.path.join(arguments.out, "power_breakdown.json"), "w") as stream:
        json.dump(summary, stream, indent=1)
    with open(os.path.join(arguments.out, "power_breakdown.md"), "w") as stream:
        for title, text in (("Groups", group_table), ("Against report.json", check_table),
                            ("Units", unit_table), ("Load enables", enable_table)):
            stream.write(f"## {title}\n\n{text}\n\n")
    with open(os.path.join(arguments.out, "unit_of_instance.tsv"), "w") as stream:
        for name in sorted(power):
            if not PHYSICAL.match(power[name][0]):
                stream.write(f"{name}\t{label[name]}\t{kind(name, power[name][0])}\n")
    progress(f"wrote {arguments.out}/power_breakdown.md, power_breakdown.json and unit_of_instance.tsv")
    print(group_table)
    print()
    print(check_table)
    print()
    print(unit_table)
    print()
    print(enable_table)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Memory access shares in the power window

import argparse
import glob
import os
import re
import sys

from power_breakdown import read_activity, read_liberty, read_netlist, read_power, pin_info, table

ENABLES = ["ce_in", "we_in", "ren_in", "wen_in"]
CLOCKS = ["clk", "rclk", "wclk"]


def progress(text):
    print(f"memories: {text}", flush=True)


def source_of(net, drivers, instances):
    """The first driver behind buffers and inverters, as instance/pin, and the cells passed."""
    passed = 0
    while net in drivers:
        name, pin = drivers[net]
        cell, connections = instances[name]
        if not re.match(r"^(BUF|HB|INV)", cell):
            return f"{name}/{pin} ({cell.split('_ASAP7')[0]})", passed
        net = connections["A"]
        passed += 1
    return f"port {net}", passed


def main():
    parser = argparse.ArgumentParser(description="Give each memory's enable duties and clock rate in a sign-off power run")
    parser.add_argument("--signoff", required=True, help="the sign-off configuration's folder (power/, layout/, activity/)")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the power corner")
    parser.add_argument("--out", required=True, help="folder for the table")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    activity_path = os.path.join(arguments.signoff, "activity", "activity.tcl")
    command_path = os.path.join(arguments.signoff, "activity", "run.log.cmd")
    power_path = os.path.join(arguments.signoff, "power", "instances.tsv")
    netlist_path = os.path.join(arguments.signoff, "layout", "final.v")
    for path in (activity_path, command_path, power_path, netlist_path):
        if not os.path.isfile(path):
            sys.exit(f"memories: FAIL, {path} is missing")

    # read the activity and the window it covers
    progress(f"reading {activity_path}")
    activity = read_activity(activity_path)
    with open(command_path) as stream:
        command = stream.read()
    window = [float(re.search(rf"\+so_{edge}_ns=(\S+)", command).group(1)) for edge in ("from", "to")]
    period = float(re.search(r"\+period_ns=(\S+)", command).group(1))
    clock_rate = activity["core_clk"][0] / 2
    cycles = (window[1] - window[0]) / period
    progress(f"window {window[0]:.0f} to {window[1]:.0f} ns at {period} ns, {cycles:.0f} cycles; "
             f"core_clk {clock_rate / 1e9:.4f} GHz by its own activity")

    # find the memories and what drives their enables
    power = read_power(power_path)
    liberty_files = [path for pattern in arguments.liberty for path in sorted(glob.glob(pattern))]
    liberty = read_liberty(liberty_files)
    progress(f"reading {netlist_path}")
    _, instances = read_netlist(netlist_path)
    drivers = {}
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pin_info(liberty, cell, pin)[0] == "output":
                drivers[net] = (name, pin)
    memories = sorted(name for name, (cell, _) in instances.items() if cell.startswith("fake"))
    progress(f"{len(memories)} memories")

    # tabulate each memory's enables and clocks
    rows = []
    sources = []
    for name in memories:
        cell, connections = instances[name]
        for pin in ENABLES + CLOCKS:
            if pin not in connections:
                continue
            key = f"{name}.{pin}"
            if key not in activity:
                sys.exit(f"memories: FAIL, no activity for {key}")
            rate, duty = activity[key]
            if pin in CLOCKS:
                rows.append([name, cell, pin, "-", f"{rate / 2 / clock_rate:.4f}", f"{rate:.5g}"])
            else:
                rows.append([name, cell, pin, f"{100 * duty:.2f}%", f"{rate / clock_rate:.4f}", f"{rate:.5g}"])
                source, buffers = source_of(connections[pin], drivers, instances)
                sources.append([name, pin, connections[pin], source, buffers])
    access_table = table(["memory", "cell", "pin", "share of time high", "per cycle (edges for clocks, transitions else)",
                          "transitions/s"], rows)
    source_table = table(["memory", "pin", "net", "driver behind buffers and inverters", "cells passed"], sources)

    # add the clock gates in front of memories
    gates = []
    for name, (cell, connections) in sorted(instances.items()):
        if not cell.startswith("ICG"):
            continue
        for pin in ("ENA", "GCLK"):
            rate, duty = activity.get(f"{name}.{pin}", (float("nan"), float("nan")))
            gates.append([name, pin, f"{100 * duty:.2f}%", f"{rate / clock_rate / (2 if pin == 'GCLK' else 1):.4f}", f"{rate:.5g}"])
    gate_table = table(["gate", "pin", "share of time high", "per cycle (edges for GCLK, transitions for ENA)",
                        "transitions/s"], gates)

    # tabulate each memory's power
    power_rows = []
    for name in memories:
        cell, internal, switching, leakage, total = power[name]
        power_rows.append([name, cell, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}"])
    power_table = table(["memory", "cell", "internal mW", "switching mW", "leakage mW", "Liberty mW"], power_rows)

    with open(os.path.join(arguments.out, "memory_access.md"), "w") as stream:
        stream.write(f"Window {window[0]:.0f} to {window[1]:.0f} ns at {period} ns, {cycles:.0f} cycles, "
                     f"core_clk at {clock_rate / 1e9:.4f} GHz by its activity.\n\n")
        for title, text in (("Enables and clocks", access_table), ("Enable drivers", source_table),
                            ("Clock gates", gate_table), ("Memory power", power_table)):
            stream.write(f"## {title}\n\n{text}\n\n")
    progress(f"wrote {arguments.out}/memory_access.md")
    for text in (access_table, source_table, gate_table, power_table):
        print(text)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())

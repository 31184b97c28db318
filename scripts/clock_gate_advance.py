#!/usr/bin/env python3
# Clock gate advance and stage at SS and FF

import argparse
import csv
import os
import sys


def progress(text):
    print(f"advance: {text}", flush=True)


def read(path):
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            for key in ("early_ps", "late_ps", "mid_ps"):
                row[key] = float(row[key]) if row[key] not in ("-", "") else None
            row["name"] = row["name"].replace("\\", "")
            row["pin"] = row["pin"].replace("\\", "")
            rows.append(row)
    return rows


def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" if index == 0 else "---:" for index in range(len(header))) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def figures(rows):
    """Per gate and per buffered memory pin: the arrivals and what follows from them."""
    mean = next(row["mid_ps"] for row in rows if row["kind"] == "registers")
    gates = {}
    for row in rows:
        if row["kind"].startswith("gate_"):
            gates.setdefault(row["name"], {})[row["kind"]] = row
    buffers = {}
    for row in rows:
        if row["kind"] in ("buffer_input", "buffer_macro"):
            buffers.setdefault(row["name"], []).append(row)
    return mean, gates, buffers


def main():
    parser = argparse.ArgumentParser(description="Join the clock gate arrivals of the slow and the fast corner")
    parser.add_argument("slow", help="arrival table of the SS session")
    parser.add_argument("fast", help="arrival table of the FF session")
    parser.add_argument("--out", required=True, help="markdown file for the tables")
    arguments = parser.parse_args()
    for path in (arguments.slow, arguments.fast):
        if not os.path.isfile(path):
            sys.exit(f"advance: FAIL, {path} is missing")

    corners = {"SS": figures(read(arguments.slow)), "FF": figures(read(arguments.fast))}
    if set(corners["SS"][1]) != set(corners["FF"][1]) or set(corners["SS"][2]) != set(corners["FF"][2]):
        sys.exit("advance: FAIL, the two corners name different gates or memory pins")
    progress(f"registers' mean {corners['SS'][0]:.1f} ps at SS, {corners['FF'][0]:.1f} ps at FF; "
             f"{len(corners['SS'][1])} gates, {len(corners['SS'][2])} buffered memory pins")

    # each gate at each corner, midway between early and late
    gate_rows = []
    stages = {}
    for name in sorted(corners["SS"][1]):
        for corner, (mean, gates, _) in corners.items():
            gate = gates[name]
            clock = gate["gate_clock"]["mid_ps"]
            output = gate["gate_output"]["mid_ps"]
            if "gate_macro" in gate:
                kind = "memory gate"
                target = gate["gate_macro"]["mid_ps"]
                fed = f"{target:.1f} ({gate['gate_macro']['pin'].split('/')[-1]})"
            else:
                kind = "register gate"
                target = gate["gate_registers_mean"]["mid_ps"]
                fed = (f"{target:.1f} (min {gate['gate_registers_min']['mid_ps']:.1f}, max "
                       f"{gate['gate_registers_max']['mid_ps']:.1f}, {gate['gate_registers_mean']['pin']} flops)")
            stages[(name, corner)] = (kind, mean - clock, target - clock)
            gate_rows.append([name, kind, corner, f"{clock:.1f}", f"{output:.1f}", fed, f"{mean:.1f}",
                              f"{mean - clock:.1f}", f"{target - clock:.1f}", f"{output - clock:.1f}", f"{mean - target:.1f}"])
    gate_table = table(["gate", "kind", "corner", "clock pin ps", "output ps", "fed pins ps", "registers' mean ps",
                        "advance ps (mean - clock pin)", "stage ps (fed - clock pin)", "cell ps (output - clock pin)",
                        "fed pins' lead ps (mean - fed)"], gate_rows)

    # each ungated memory clock pin behind its wrapper's buffers
    buffer_rows = []
    for pin in sorted(corners["SS"][2]):
        for corner, (mean, _, buffers) in corners.items():
            chain = buffers[pin]
            macro = next(row["mid_ps"] for row in chain if row["kind"] == "buffer_macro")
            inputs = [row for row in chain if row["kind"] == "buffer_input"]
            tap = inputs[0]["mid_ps"]
            last = inputs[-1]["mid_ps"]
            cells = " + ".join(row["pin"].split(".")[-1].split("/")[0] for row in inputs)
            stages[(pin, corner)] = ("buffer", mean - tap, macro - tap, macro - last)
            buffer_rows.append([pin, cells, corner, f"{tap:.1f}", f"{macro:.1f}", f"{macro - tap:.1f}",
                                f"{macro - last:.1f}", f"{mean - tap:.1f}", f"{mean - macro:.1f}"])
    buffer_table = table(["memory clock pin", "wrapper cells", "corner", "first cell input ps", "memory pin ps",
                          "stage ps (all cells)", "stage ps (last buffer)", "advance of the tap ps", "lead ps"], buffer_rows)

    # the SS-to-FF change of each stage and advance
    change_rows = []
    for name in sorted(corners["SS"][1]) + sorted(corners["SS"][2]):
        slow, fast = stages[(name, "SS")], stages[(name, "FF")]
        row = [name, slow[0], f"{slow[2]:.1f}", f"{fast[2]:.1f}", f"{slow[2] - fast[2]:.1f}",
               f"{slow[1]:.1f}", f"{fast[1]:.1f}", f"{slow[1] - fast[1]:.1f}"]
        change_rows.append(row)
    change_table = table(["gate or memory pin", "kind", "stage SS ps", "stage FF ps", "SS - FF ps",
                          "advance SS ps", "advance FF ps", "SS - FF ps"], change_rows)

    # the mean of each kind
    kind_rows = []
    for kind in ("memory gate", "register gate", "buffer"):
        for corner in ("SS", "FF"):
            values = [value for (name, at), value in stages.items() if at == corner and value[0] == kind]
            advance = sum(value[1] for value in values) / len(values)
            stage = sum(value[2] for value in values) / len(values)
            kind_rows.append([kind, corner, len(values), f"{advance:.1f}", f"{stage:.1f}"])
    kind_table = table(["kind", "corner", "count", "mean advance ps", "mean stage ps"], kind_rows)

    # the same figures as early and late times, for comparison with reports that take one of them
    side_rows = []
    for name in sorted(corners["SS"][1]):
        for corner, (mean, gates, _) in corners.items():
            gate = gates[name]
            fed = gate.get("gate_macro") or gate["gate_registers_mean"]
            clock = gate["gate_clock"]
            side_rows.append([name, corner, f"{clock['early_ps']:.1f}", f"{clock['late_ps']:.1f}", f"{fed['early_ps']:.1f}",
                              f"{fed['late_ps']:.1f}", f"{fed['early_ps'] - clock['early_ps']:.1f}",
                              f"{fed['late_ps'] - clock['late_ps']:.1f}", f"{fed['late_ps'] - clock['early_ps']:.1f}"])
    side_table = table(["gate", "corner", "clock pin early", "clock pin late", "fed early", "fed late",
                        "stage early-early", "stage late-late", "fed late - clock pin early"], side_rows)

    with open(arguments.out, "w") as stream:
        stream.write(f"Registers' mean arrival: {corners['SS'][0]:.1f} ps at SS, {corners['FF'][0]:.1f} ps at FF.\n\n")
        for title, text in (("Gates", gate_table), ("Memory clock buffers", buffer_table), ("SS against FF", change_table),
                            ("By kind", kind_table), ("Early and late", side_table)):
            stream.write(f"## {title}\n\n{text}\n\n")
    progress(f"wrote {arguments.out}")
    for text in (gate_table, buffer_table, change_table, kind_table, side_table):
        print(text)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())

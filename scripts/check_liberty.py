#!/usr/bin/env python3
# Liberty model against flat timing

import argparse
import fnmatch
import sys
import tomllib
from pathlib import Path


# Read a sign-off configuration with its included files, which come first
def read_config(path):
    path = Path(path)
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    entries = {"clock": [], "port": []}
    for included in config.get("include", []):
        found = read_config(included)
        for kind in entries:
            entries[kind].extend(found[kind])
    timing = config.get("timing", {})
    entries["clock"].extend(timing.get("clock", []))
    entries["port"].extend(timing.get("port", []))
    return entries


def in_mode(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def tcl_word(value):
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if not text or any(character in text for character in " {}[]$\\\";"):
        return "{" + text + "}"
    return text


# Write the clocks and port limits of one mode as Tcl for the model session
def write_limits(arguments):
    entries = read_config(arguments.config)
    clocks = [entry for entry in entries["clock"] if in_mode(entry, arguments.mode)]
    ports = [entry for entry in entries["port"] if in_mode(entry, arguments.mode)]

    names = []
    for entry in clocks:
        if not any(character in entry["name"] for character in "*?[") and entry["name"] not in names:
            names.append(entry["name"])
    if not names:
        print(f"limits: FAIL, no named clock in mode {arguments.mode}")
        return 1

    # first entry that matches and gives the key binds
    def clock_value(name, key):
        for entry in clocks:
            if fnmatch.fnmatchcase(name, entry["name"]) and key in entry:
                return entry[key]
        raise KeyError(f"no {key} for clock {name} in mode {arguments.mode}")

    lines = []
    clock_words = []
    for name in names:
        hold, setup = clock_value(name, "uncertainty_ns")
        period = clock_value(name, "period_ns")
        clock_words.append(f"{name} {{period {period} setup {setup} hold {hold}}}")
        print(f"limits: clock {name}, {period} ns, uncertainty {hold} ns hold and {setup} ns setup")
    lines.append("set clock_limits {" + " ".join(clock_words) + "}")

    port_words = []
    for entry in ports:
        fields = {key: entry[key] for key in ("name", "input_pct", "output_pct", "driver", "load_ff") if key in entry}
        port_words.append(" ".join(f"{key} {tcl_word(value)}" for key, value in fields.items()))
    lines.append("set port_limits {\n" + "\n".join("  {" + words + "}" for words in port_words) + "\n}")
    print(f"limits: {len(ports)} port entries in mode {arguments.mode}")

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(f"# Clocks and port limits of mode {arguments.mode}, written by scripts/check_liberty.py\n")
        handle.write("\n".join(lines) + "\n")
    return 0


# Read one side's results as {label: {(port, check): record}} and its references
def read_result(path):
    records = {}
    references = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == [""]:
                continue
            if fields[0] == "reference" and len(fields) == 5:
                references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                continue
            if fields[0] not in ("port", "signoff") or len(fields) != 9:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            label, port, group, direction, check, slack, exception, start, end = fields
            records.setdefault(label, {})[(port, check)] = {
                "group": group, "direction": direction,
                "slack": None if slack == "none" else float(slack),
                "exception": exception == "1", "start": start, "end": end,
            }
    return records, references


def worst(records, ports, check):
    slacks = [records[(port, check)]["slack"] for port in ports]
    return min(slacks) if slacks else None


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


# Compare each group's worst setup and hold slack between the two sides
def compare(arguments):
    groups = arguments.groups.split()
    rows = []
    notes = []
    outside = []
    failed = 0
    for spec in arguments.corner:
        corner, flat_path, model_path = spec.split(":")
        flat_all, references = read_result(flat_path)
        model_all, _ = read_result(model_path)
        flat = flat_all.get("port", {})
        signed_off = flat_all.get("signoff", {})
        model = model_all.get("port", {})
        if not flat or not model or not signed_off:
            print(f"compare: FAIL, no port results for {corner}")
            return 1
        for clock, (pin, early, late) in sorted(references.items()):
            print(f"compare {corner}: {clock} budgets count from {pin}, early {early:.1f} ps, late {late:.1f} ps")

        # the same ports on both sides
        flat_ports = {port for port, _ in flat}
        model_ports = {port for port, _ in model}
        for port in sorted(flat_ports ^ model_ports):
            side = "model" if port in flat_ports else "flat layout"
            notes.append(f"{corner}: port {port} is missing from the {side}")
            failed += 1

        for group in groups:
            for check in ("setup", "hold"):
                reasons = []
                members = sorted(port for port, kind in flat if kind == check and flat[(port, kind)]["group"] == group)
                flat_timed = [port for port in members if flat[(port, check)]["slack"] is not None]
                model_timed = [port for port in members
                               if (port, check) in model and model[(port, check)]["slack"] is not None]
                if not flat_timed or not model_timed:
                    reasons.append("no path found on the "
                                   + " and ".join(side for side, timed in (("flat layout", flat_timed),
                                                                           ("model", model_timed)) if not timed))
                for port in sorted(set(flat_timed) - set(model_timed)):
                    reasons.append(f"{port} is timed flat and not through the model")
                for port in sorted(set(model_timed) - set(flat_timed)):
                    reasons.append(f"{port} is timed through the model and not flat")
                for port in flat_timed:
                    record = flat[(port, check)]
                    if record["exception"]:
                        reasons.append(f"{port} runs flat under a path-delay exception ({record['start']} to "
                                       f"{record['end']}), which the model cannot carry")

                # each port on its own as well, so that a changed arc away from the worst one shows
                both = [port for port in flat_timed if port in model_timed]
                largest = None
                for port in both:
                    difference = model[(port, check)]["slack"] - flat[(port, check)]["slack"]
                    if largest is None or abs(difference) > abs(largest):
                        largest = difference
                    if abs(difference) > arguments.tolerance:
                        reasons.append(f"{port} differs by {difference:+.1f} ps (model "
                                       f"{model[(port, check)]['slack']:.1f}, flat {flat[(port, check)]['slack']:.1f})")

                model_worst = worst(model, model_timed, check)
                flat_worst = worst(flat, flat_timed, check)
                signed_worst = worst(signed_off, flat_timed, check)
                difference = None
                if model_worst is not None and flat_worst is not None:
                    difference = model_worst - flat_worst
                    if abs(difference) > arguments.tolerance:
                        reasons.insert(0, f"group worst differs by {difference:+.1f} ps")
                result = "FAIL" if reasons else "PASS"
                failed += bool(reasons)
                rows.append((group, corner, check, f"{len(flat_timed)}/{len(model_timed)}", figure(model_worst),
                             figure(flat_worst), signed(difference), signed(largest), figure(signed_worst), result))
                shown = reasons[:arguments.shown]
                notes.extend(f"{group} {corner} {check}: {reason}" for reason in shown)
                if len(reasons) > len(shown):
                    notes.append(f"{group} {corner} {check}: and {len(reasons) - len(shown)} more")

        # ports outside the groups that the flat layout times, for the integration notes
        for (port, check), record in sorted(flat.items()):
            if record["group"] == "" and record["slack"] is not None:
                model_slack = model.get((port, check), {}).get("slack")
                how = "under a path-delay exception, which the model cannot carry" if record["exception"] \
                    else "as a plain path"
                timed = "untimed" if model_slack is None else f"{model_slack:.1f} ps"
                outside.append(f"{corner}: {port} {check} flat {record['slack']:.1f} ps ({record['start']} to "
                               f"{record['end']}) {how}, model {timed}")

    header = ("Group", "Corner", "Check", "Ports", "Model", "Flat", "Difference", "By port", "Signed off", "Result")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    print()
    print(f"Worst slack of each group in ps, model against flat, with a tolerance of {arguments.tolerance:g} ps.")
    print("Ports counts those timed flat and through the model, By port gives the largest difference of one port,")
    print("and Signed off gives the flat slack with clock reconvergence pessimism removed, as the sign-off times it.")
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    print()
    for note in notes:
        print(f"FAIL {note}")
    for line in outside:
        print(f"outside the groups: {line}")
    if failed:
        print(f"LIBERTY FAIL: {failed} of {len(rows)} rows or ports fail")
        return 1
    print(f"LIBERTY PASS: all {len(rows)} rows within {arguments.tolerance:g} ps")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare port timing through the Liberty model with flat timing")
    commands = parser.add_subparsers(dest="command", required=True)

    limits = commands.add_parser("limits", help="write the clocks and port limits of a mode as Tcl")
    limits.add_argument("--mode", required=True)
    limits.add_argument("--out", required=True)
    limits.add_argument("config", help="sign-off configuration, with the limits it includes")

    table = commands.add_parser("compare", help="compare both sides and print the table")
    table.add_argument("--groups", required=True, help="port patterns, one group each")
    table.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    table.add_argument("--shown", type=int, default=6, help="reasons shown for each failing row")
    table.add_argument("--corner", action="append", required=True, help="CORNER:FLAT_RESULT:MODEL_RESULT")

    arguments = parser.parse_args()
    try:
        if arguments.command == "limits":
            return write_limits(arguments)
        return compare(arguments)
    except (OSError, ValueError, KeyError) as error:
        print(f"{arguments.command}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

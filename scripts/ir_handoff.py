#!/usr/bin/env python3
# IR drop for the hand-off report

import argparse
import json
import os
import re
import sys

NUMBER = re.compile(r"^\s*(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%")


def fail(text):
    print(f"ir: FAIL: {text}")
    return 1


def main():
    parser = argparse.ArgumentParser(description="Scale the sign-off report's static IR drop to the hand-off load")
    parser.add_argument("report", help="report.json of a full sign-off run")
    parser.add_argument("--factor", type=float, default=1.25, help="load over the workload's power")
    parser.add_argument("--max-pct", type=float, default=3.0, help="limit at the scaled load, per rail")
    parser.add_argument("--out", help="file that records the figures and their source")
    parser.add_argument("--commit", help="commit that the sign-off run was made on, for the record")
    arguments = parser.parse_args()

    # read the report
    print(f"ir: reading {arguments.report}")
    if not os.path.isfile(arguments.report):
        return fail(f"{arguments.report} is missing; run the sign-off command first")
    try:
        with open(arguments.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        return fail(f"cannot read {arguments.report}: {error}")
    check = report.get("checks", {}).get("ir")
    if "ir" in report.get("not_run", []) or not isinstance(check, dict):
        return fail("the report has no ir check; it comes from a run that left ir out")
    print(f"ir: report of {report.get('name')}, verdict {report.get('verdict')}, check ir {check.get('status')}")

    # Take each rail from its item, whose text begins with the drop in percent of the supply.
    rails = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = NUMBER.match(item.get("text", ""))
        if not match:
            return fail(f"item {item.get('name')} holds no figure: {item.get('text')!r}")
        rails[item["name"][len("drop/"):]] = (float(match.group(1)), item.get("text", ""))
    if not rails:
        return fail("the ir check holds no rail")

    # the worst rail is also the report's figure
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    worst = figure.get("value") if isinstance(figure, dict) else figure
    if not isinstance(worst, (int, float)):
        return fail("the figure ir_drop_pct is missing")
    if abs(max(drop for drop, _ in rails.values()) - worst) > 1e-3 * max(1.0, abs(worst)):
        return fail(f"the worst rail, {max(drop for drop, _ in rails.values()):.4g}%, differs from ir_drop_pct, {worst:.4g}%")

    # scale and judge
    power = report.get("figures", {}).get("power_mw")
    layouts = [path for path in report.get("inputs", {}) if path.endswith((".def", ".odb"))]
    run = "release run" if report.get("release") else "whole run"
    lines = [f"source: {arguments.report}, check ir, items drop/NET and figure ir_drop_pct",
             f"run: sign-off {report.get('version')} {run}, verdict {report.get('verdict')}"
             + (f", on commit {arguments.commit}" if arguments.commit else ""),
             f"layout: {', '.join(layouts) or 'not named in the report'}",
             f"power: {power:.4g} mW, from the workload's run on the final netlist" if isinstance(power, (int, float))
             else "power: not in the report",
             f"scale: {arguments.factor:g} times the workload's power, limit {arguments.max_pct:g}% per rail",
             f"{'rail':6s} {'1x %':>8s} {f'{arguments.factor:g}x %':>8s}  verdict"]
    failed = 0
    for rail, (drop, text) in sorted(rails.items()):
        scaled = drop * arguments.factor
        verdict = "pass" if scaled <= arguments.max_pct else "FAIL"
        failed += verdict != "pass"
        lines.append(f"{rail:6s} {drop:8.3f} {scaled:8.3f}  {verdict}")
    for note in check.get("notes", []):
        lines.append(f"note: {note}")
    for line in lines:
        print(f"ir: {line}")
    if arguments.out:
        with open(arguments.out, "w") as output:
            output.write("\n".join(lines) + "\n")
        print(f"ir: written to {arguments.out}")

    if failed:
        return fail(f"{failed} of {len(rails)} rails over {arguments.max_pct:g}% at {arguments.factor:g} times the power")
    print("ir: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write the per-lane skew table from the slow and fast clock reports, and hold every lane
output to its window around the lane's forwarded clock.

Skew is the data's arrival at the pin less the forwarded clock's, at the late side (setup)
and the early side (hold), with the pessimism of the common clock path removed.
"""
import argparse
import csv
import json
import math
import re
import sys

CORNERS = ("slow", "fast")
LANE_PIN = re.compile(r"^fch_(dq|ctl)\[(\d+)\]$")
LANE_WIDTH = {"dq": 16, "ctl": 4}
LANE_PINS = 8 * sum(LANE_WIDTH.values())


def fail(message):
    sys.exit(f"lane_skew: {message}")


def reject_constant(name):
    raise ValueError(f"{name} is not a number")


def load(path):
    try:
        with open(path) as report_file:
            report = json.load(report_file, parse_constant=reject_constant)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(report, dict):
        fail(f"{path} is not a clock report")
    for section in ("corner", "lane_outputs"):
        if section not in report:
            fail(f"{path} has no {section} section")
    return report


def lane_of(port):
    """The lane that a data or control pin belongs to, or None for any other name."""
    match = LANE_PIN.match(port) if isinstance(port, str) else None
    if not match or int(match.group(2)) >= 8 * LANE_WIDTH[match.group(1)]:
        return None
    return int(match.group(2)) // LANE_WIDTH[match.group(1)]


def bit_order(port):
    name, index = LANE_PIN.match(port).groups()
    return name, int(index)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs="+", required=True, help="one report a corner")
    parser.add_argument("--window", type=float, required=True, help="ps either side of the forwarded clock")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    table = {}
    corners = []
    for path in args.report:
        report = load(path)
        corner = report["corner"]
        if corner in corners:
            fail(f"the {corner} corner is given twice")
        corners.append(corner)
        for output in report["lane_outputs"]:
            port = output.get("port") if isinstance(output, dict) else None
            lane = lane_of(port)
            if lane is None:
                fail(f"{path}: {output} is not on a lane data or control pin")
            if output.get("clock") != f"fch_fwd{lane}":
                fail(f"{path}: {port} is timed against {output.get('clock')}, not its lane's clock fch_fwd{lane}")
            for key in ("late_skew", "early_skew", "hold_slack", "setup_slack"):
                value = output.get(key)
                if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
                    fail(f"{path}: {key} of {port} is not a finite number")
            if corner in table.get((lane, port), {}):
                fail(f"{path} lists {port} twice")
            table.setdefault((lane, port), {})[corner] = output
        if len(report["lane_outputs"]) != LANE_PINS:
            fail(f"{path} has {len(report['lane_outputs'])} lane outputs, not {LANE_PINS}")
    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        fail(f"no report of the {' and '.join(missing)} corner")

    misses = 0
    rows = []
    for (lane, port) in sorted(table, key=lambda key: (key[0], bit_order(key[1]))):
        row = [lane, port]
        for corner in corners:
            output = table[(lane, port)].get(corner)
            if output is None:
                fail(f"{port} is missing at the {corner} corner")
            late, early = output["late_skew"], output["early_skew"]
            if late > args.window or early < -args.window:
                misses += 1
            row += [f"{early:.1f}", f"{late:.1f}", f"{output['hold_slack']:.1f}", f"{output['setup_slack']:.1f}"]
        rows.append(row)

    header = ["lane", "pin"]
    for corner in corners:
        header += [f"{corner} early skew (ps)", f"{corner} late skew (ps)",
                   f"{corner} hold slack (ps)", f"{corner} setup slack (ps)"]
    with open(args.csv, "w", newline="") as csv_file:
        writer = csv.writer(csv_file)
        writer.writerow(header)
        writer.writerows(rows)

    lanes = sorted({row[0] for row in rows})
    with open(args.rst, "w") as rst:
        rst.write("Lane skew\n=========\n\n")
        rst.write(f"Skew of each lane's data and control pins against the lane's forwarded clock, from extracted "
                  f"parasitics at the {' and '.join(corners)} corners. A negative skew is data ahead of the clock. "
                  f"Every pin must lie within {args.window:g} ps either side.\n\n")
        rst.write(".. list-table:: Worst skew by lane\n   :header-rows: 1\n\n")
        rst.write("   * - Lane\n" + "".join(f"     - {corner} early (ps)\n     - {corner} late (ps)\n"
                                          for corner in corners))
        for lane in lanes:
            lane_rows = [row for row in rows if row[0] == lane]
            rst.write(f"   * - {lane}\n")
            for index in range(len(corners)):
                early = min(float(row[2 + 4 * index]) for row in lane_rows)
                late = max(float(row[3 + 4 * index]) for row in lane_rows)
                rst.write(f"     - {early:.1f}\n     - {late:.1f}\n")
        rst.write("\n.. list-table:: Skew by pin\n   :header-rows: 1\n\n")
        rst.write("".join(("   * - " if index == 0 else "     - ") + name + "\n" for index, name in enumerate(header)))
        for row in rows:
            rst.write("".join(("   * - " if index == 0 else "     - ") + f"``{value}``" * (index == 1)
                              + (str(value) if index != 1 else "") + "\n" for index, value in enumerate(row)))

    print(f"lane_skew: {len(rows)} pins at {', '.join(corners)}, written to {args.csv} and {args.rst}")
    if misses:
        print(f"lane_skew: {misses} pin and corner pairs lie outside +-{args.window:g} ps")
        return 1
    print(f"lane_skew: every pin within +-{args.window:g} ps of its forwarded clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())

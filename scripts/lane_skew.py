#!/usr/bin/env python3
"""Write the per-lane skew table from the slow and fast clock reports, and hold every lane
output to its window around the lane's forwarded clock.

Skew is the data's arrival at the pin less the forwarded clock's, at the late side (setup)
and the early side (hold), with the pessimism of the common clock path removed.
"""
import argparse
import csv
import json
import re
import sys


def bit_order(port):
    name, index = re.match(r"(\w+)\[(\d+)\]", port).groups()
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
        with open(path) as report_file:
            report = json.load(report_file)
        corners.append(report["corner"])
        if len(report["lane_outputs"]) != 160:
            sys.exit(f"lane_skew: {path} has {len(report['lane_outputs'])} lane outputs, not 160")
        for output in report["lane_outputs"]:
            lane = int(output["clock"].removeprefix("fch_fwd"))
            table.setdefault((lane, output["port"]), {})[report["corner"]] = output

    misses = 0
    rows = []
    for (lane, port) in sorted(table, key=lambda key: (key[0], bit_order(key[1]))):
        row = [lane, port]
        for corner in corners:
            output = table[(lane, port)].get(corner)
            if output is None:
                sys.exit(f"lane_skew: {port} is missing at the {corner} corner")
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

#!/usr/bin/env python3
"""Hold the final layout's clock trees to the specification's skew, insertion and spread targets.

Each report is one corner's output of scripts/clock_report.tcl. A register's latency is
midway between its early and late arrival, as port budgets count it; insertion delay is
the latest late arrival.
"""
import argparse
import json
import math
import sys

CORNERS = ("slow", "fast")
FORWARDED_CLOCKS = {f"fch_fwd{lane}" for lane in range(8)}


def fail(message):
    sys.exit(f"check_clocks: {message}")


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
    for section in ("corner", "registers", "lane_outputs"):
        if section not in report:
            fail(f"{path} has no {section} section")
    return report


def number(row, key, path):
    value = row.get(key) if isinstance(row, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{path}: {key} of {row} is not a finite number")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", nargs="+", required=True)
    parser.add_argument("--core-skew", type=float, required=True)
    parser.add_argument("--insertion", type=float, required=True)
    parser.add_argument("--west-spread", type=float, required=True)
    parser.add_argument("--lane-spread", type=float, required=True)
    parser.add_argument("--forwarded-spread", type=float, required=True)
    args = parser.parse_args()

    rows = []

    def judge(corner, figure, value, limit):
        rows.append((corner, figure, value, limit, value <= limit))

    corners = []
    for path in args.report:
        report = load(path)
        corner = report["corner"]
        if corner in corners:
            fail(f"the {corner} corner is given twice")
        corners.append(corner)

        # registers by clock, each with its latency, late arrival and port groups
        registers = []
        for register in report["registers"]:
            early, late = number(register, "early", path), number(register, "late", path)
            if not isinstance(register.get("clock"), str) or not isinstance(register.get("ports"), list):
                fail(f"{path}: register {register} has no clock or port list")
            if late <= 0:
                fail(f"{path}: {register.get('pin')} has no clock latency, so the clocks were not propagated")
            registers.append((register["clock"], (early + late) / 2, late, register["ports"]))

        def latencies(clock, group=None):
            found = [middle for name, middle, _, ports in registers
                     if name == clock and (group is None or group in ports)]
            if not found:
                fail(f"{path} has no {clock} register{' on ' + group + ' ports' if group else ''}")
            return found

        def latest(clock):
            return max(late for name, _, late, _ in registers if name == clock)

        core = latencies("core_clk")
        judge(corner, "core_clk skew", max(core) - min(core), args.core_skew)
        judge(corner, "core_clk insertion", latest("core_clk"), args.insertion)

        west = latencies("core_clk", "mc")
        mean = sum(west) / len(west)
        judge(corner, "west port registers from their mean", max(abs(value - mean) for value in west), args.west_spread)

        lane = latencies("fch_clk")
        judge(corner, "fch_clk lane register spread", max(lane) - min(lane), args.lane_spread)

        # each lane's forwarded clock, which every pin of the lane must see alike
        forwarded = {}
        for output in report["lane_outputs"]:
            edges = (number(output, "clock_early", path), number(output, "clock_late", path))
            if forwarded.setdefault(output.get("clock"), edges) != edges:
                fail(f"{path}: the pins of {output.get('clock')} see different clock arrivals")
        if set(forwarded) != FORWARDED_CLOCKS:
            fail(f"{path} has forwarded clocks {sorted(map(str, forwarded))}, not fch_fwd0 to fch_fwd7")
        judge(corner, "fch_clk insertion to lane registers", latest("fch_clk"), args.insertion)
        judge(corner, "fch_clk insertion to forwarded-clock pins",
              max(late for early, late in forwarded.values()), args.insertion)
        middles = [(early + late) / 2 for early, late in forwarded.values()]
        judge(corner, "forwarded clock spread", max(middles) - min(middles), args.forwarded_spread)

    missing = [corner for corner in CORNERS if corner not in corners]
    if missing:
        fail(f"no report of the {' and '.join(missing)} corner")

    print(f"{'corner':8} {'figure':44} {'ps':>8} {'limit':>8}")
    for corner, figure, value, limit, passed in rows:
        print(f"{corner:8} {figure:44} {value:8.1f} {limit:8.1f}  {'pass' if passed else 'FAIL'}")
    failed = [row for row in rows if not row[4]]
    if failed:
        print(f"check_clocks: {len(failed)} of {len(rows)} figures over their limit")
        return 1
    print(f"check_clocks: all {len(rows)} figures within their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())

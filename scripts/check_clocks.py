#!/usr/bin/env python3
"""Hold the final layout's clock trees to the specification's skew, insertion and spread targets.

Each report is one corner's output of scripts/clock_report.tcl. A register's latency is
midway between its early and late arrival, as port budgets count it; insertion delay is
the latest late arrival.
"""
import argparse
import json
import sys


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

    for path in args.report:
        with open(path) as report_file:
            report = json.load(report_file)
        corner = report["corner"]

        def latencies(clock, group=None):
            found = [
                (register["early"] + register["late"]) / 2
                for register in report["registers"]
                if register["clock"] == clock and (group is None or group in register["ports"])
            ]
            if not found:
                sys.exit(f"check_clocks: {path} has no {clock} register{' on ' + group + ' ports' if group else ''}")
            return found

        def latest(clock):
            return max(register["late"] for register in report["registers"] if register["clock"] == clock)

        core = latencies("core_clk")
        judge(corner, "core_clk skew", max(core) - min(core), args.core_skew)
        judge(corner, "core_clk insertion", latest("core_clk"), args.insertion)

        west = latencies("core_clk", "mc")
        mean = sum(west) / len(west)
        judge(corner, "west port registers from their mean", max(abs(value - mean) for value in west), args.west_spread)

        lane = latencies("fch_clk")
        judge(corner, "fch_clk lane register spread", max(lane) - min(lane), args.lane_spread)

        forwarded = {}
        for output in report["lane_outputs"]:
            forwarded[output["clock"]] = (output["clock_early"], output["clock_late"])
        if len(forwarded) != 8:
            sys.exit(f"check_clocks: {path} has {len(forwarded)} forwarded clocks, not 8")
        judge(corner, "fch_clk insertion to lane registers", latest("fch_clk"), args.insertion)
        judge(corner, "fch_clk insertion to forwarded-clock pins",
              max(late for early, late in forwarded.values()), args.insertion)
        middles = [(early + late) / 2 for early, late in forwarded.values()]
        judge(corner, "forwarded clock spread", max(middles) - min(middles), args.forwarded_spread)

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

#!/usr/bin/env python3
"""Hold the slew at every pin of the clock networks, at each corner and mode, to the
clock-path limit that the SDC sets with set_max_transition -clock_path."""
import argparse
import json
import re
import sys


def clock_path_limit(paths):
    limits = []
    for path in paths:
        with open(path) as sdc:
            for line in sdc:
                line = line.split("#")[0]
                if line.strip().startswith("set_max_transition") and "-clock_path" in line:
                    numbers = re.findall(r"(?<![\w.\[-])(\d+(?:\.\d+)?)(?![\w.\]])", line)
                    if not numbers:
                        sys.exit(f"check_clock_slew: {path}: no value in: {line.strip()}")
                    limits.append(float(numbers[0]))
    return min(limits) if limits else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--report", nargs="+", required=True, help="one report a corner and mode")
    args = parser.parse_args()

    limit = clock_path_limit(args.sdc)
    if limit is None:
        print("check_clock_slew: not applicable, no SDC sets set_max_transition -clock_path")
        return 0

    worst_overall = 0.0
    over = 0
    for path in args.report:
        with open(path) as report_file:
            report = json.load(report_file)
        pins = report["clock_pins"]
        if not pins:
            sys.exit(f"check_clock_slew: {path} lists no clock pins")
        worst = max(pins, key=lambda pin: pin["slew"])
        failing = [pin for pin in pins if pin["slew"] > limit]
        over += len(failing)
        worst_overall = max(worst_overall, worst["slew"])
        print(f"{report['corner']:6} {report['mode']:6} {len(pins):7} pins, worst {worst['slew']:6.1f} ps "
              f"at {worst['pin']}, {len(failing)} over {limit:g} ps")
    if over:
        print(f"check_clock_slew: {over} clock pins over {limit:g} ps")
        return 1
    print(f"check_clock_slew: every clock pin within {limit:g} ps, worst {worst_overall:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

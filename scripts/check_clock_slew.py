#!/usr/bin/env python3
"""Hold the slew at every pin of the clock networks, at each corner and mode, to the
clock-path limit that the SDC sets with set_max_transition -clock_path."""
import argparse
import json
import math
import os
import re
import sys


def fail(message):
    sys.exit(f"check_clock_slew: {message}")


def commands(path, read=None):
    """The SDC's commands and those of the files it sources, with continued lines joined and comments dropped."""
    read = set() if read is None else read
    if os.path.realpath(path) in read:
        return
    read.add(os.path.realpath(path))
    try:
        with open(path) as sdc:
            text = sdc.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in re.sub(r"\\\n", " ", text).splitlines():
        for command in line.split(";"):
            command = command.strip()
            if not command or command.startswith("#"):
                continue
            words = command.split()
            if words[0] == "source":
                if len(words) != 2 or re.search(r"[$\[{]", words[1]):
                    fail(f"{path}: cannot follow: {command}")
                yield from commands(words[1], read)
            else:
                yield command


def clock_path_limit(paths):
    limits = []
    for path in paths:
        for command in commands(path):
            # the command can sit inside a loop or a proc body on the same line
            at = command.find("set_max_transition")
            if at < 0 or "-clock_path" not in command[at:]:
                continue
            numbers = re.findall(r"(?<![\w.\[$-])(\d+(?:\.\d+)?)(?![\w.\]])", command[at:])
            if not numbers:
                fail(f"{path}: no value in: {command}")
            limits.append(float(numbers[0]))
    return min(limits) if limits else None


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
    for section in ("corner", "mode", "clock_pins"):
        if section not in report:
            fail(f"{path} has no {section} section")
    for pin in report["clock_pins"]:
        slew = pin.get("slew") if isinstance(pin, dict) else None
        if isinstance(slew, bool) or not isinstance(slew, (int, float)) or not math.isfinite(slew):
            fail(f"{path}: slew of {pin} is not a finite number")
        if slew <= 0:
            fail(f"{path}: {pin.get('pin')} has no slew, so the clocks were not propagated")
    return report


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
    seen = set()
    for path in args.report:
        report = load(path)
        corner, mode = report["corner"], report["mode"]
        if (corner, mode) in seen:
            fail(f"the {corner} corner in {mode} mode is given twice")
        seen.add((corner, mode))
        pins = report["clock_pins"]
        if not pins:
            fail(f"{path} lists no clock pins")
        worst = max(pins, key=lambda pin: pin["slew"])
        failing = [pin for pin in pins if pin["slew"] > limit]
        over += len(failing)
        worst_overall = max(worst_overall, worst["slew"])
        print(f"{corner:6} {mode:6} {len(pins):7} pins, worst {worst['slew']:6.1f} ps "
              f"at {worst['pin']}, {len(failing)} over {limit:g} ps")
    corners = {corner for corner, _ in seen}
    modes = {mode for _, mode in seen}
    missing = sorted(f"{corner} {mode}" for corner in corners for mode in modes if (corner, mode) not in seen)
    if missing:
        fail(f"no report of {', '.join(missing)}")
    if over:
        print(f"check_clock_slew: {over} clock pins over {limit:g} ps")
        return 1
    print(f"check_clock_slew: every clock pin within {limit:g} ps, worst {worst_overall:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

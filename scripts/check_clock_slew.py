#!/usr/bin/env python3
"""Hold the slew at every pin of the clock networks, at each corner and mode, to the
clock-path limit that the mode's SDC sets with set_max_transition -clock_path."""
import argparse
import fnmatch
import json
import math
import os
import re
import sys

SHOWN = 20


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


def clock_path_limits(path):
    """Each set_max_transition -clock_path as a value and the clock patterns that it names."""
    limits = []
    for command in commands(path):
        # the command can sit inside a loop or a proc body on the same line
        at = command.find("set_max_transition")
        if at < 0 or "-clock_path" not in command[at:]:
            continue
        text = command[at:]
        value = re.match(r"set_max_transition\s+(\d+(?:\.\d+)?)\s", text)
        if not value:
            fail(f"{path}: no value in: {command}")
        if re.search(r"\[\s*all_clocks\s*\]", text):
            patterns = ["*"]
        else:
            target = re.search(r"\[\s*get_clocks\s+(\{[^}]*\}|[^\s\]]+)\s*\]", text)
            if not target or re.search(r"[$\[]", target.group(1)):
                fail(f"{path}: cannot tell the clocks of: {command}")
            patterns = target.group(1).strip("{}").split()
        if any(word in text for word in ("-rise", "-fall", "-data_path")):
            fail(f"{path}: only a plain clock-path limit is judged: {command}")
        limits.append((float(value.group(1)), patterns))
    return limits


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
    for section in ("corner", "mode", "clocks", "registers", "clock_pins"):
        if section not in report:
            fail(f"{path} has no {section} section")
    clocks = report["clocks"]
    if not isinstance(clocks, list) or not clocks or not all(isinstance(name, str) for name in clocks):
        fail(f"{path}: the clocks section lists no clock names")
    seen = set()
    for pin in report["clock_pins"]:
        if not isinstance(pin, dict) or not isinstance(pin.get("pin"), str) or not isinstance(pin.get("cell"), str) \
                or pin.get("direction") not in ("input", "output") or not isinstance(pin.get("clocks"), list):
            fail(f"{path}: cannot read the clock pin {pin}")
        slew = pin.get("slew")
        if isinstance(slew, bool) or not isinstance(slew, (int, float)) or not math.isfinite(slew):
            fail(f"{path}: slew of {pin['pin']} is not a finite number")
        if slew <= 0:
            fail(f"{path}: {pin['pin']} has no slew, so the clocks were not propagated")
        if pin["pin"] in seen:
            fail(f"{path} lists {pin['pin']} twice")
        seen.add(pin["pin"])
        if not pin["clocks"]:
            fail(f"{path}: {pin['pin']} is on a clock network but carries no clock")
        unknown = [name for name in pin["clocks"] if name not in clocks]
        if unknown:
            fail(f"{path}: {pin['pin']} carries {', '.join(map(str, unknown))}, which the clocks section lacks")
    for register in report["registers"]:
        if not isinstance(register, dict) or register.get("pin") not in seen:
            fail(f"{path}: the register clock pin {register.get('pin') if isinstance(register, dict) else register} "
                 f"is not among the clock pins")
    return report


def kind(pin, outputs):
    if pin["cell"] == "port":
        return "port"
    if pin["direction"] == "output":
        return "driver output"
    if pin["pin"].rsplit("/", 1)[0] in outputs:
        return "buffer or gate input"
    return "sink clock pin"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE", help="each mode's SDC")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--report", nargs="+", required=True, help="one report a corner and mode")
    args = parser.parse_args()

    sdcs = {}
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if not mode or not path:
            fail(f"--sdc takes MODE=FILE, not {entry}")
        if mode in sdcs:
            fail(f"the {mode} mode's SDC is given twice")
        sdcs[mode] = path
    limits = {}
    for mode, path in sdcs.items():
        limits[mode] = clock_path_limits(path)
        if not limits[mode]:
            fail(f"{path} sets no set_max_transition -clock_path, so the {mode} mode's clock slew cannot be judged")

    reports = {}
    for path in args.report:
        report = load(path)
        key = (report["corner"], report["mode"])
        if report["mode"] not in sdcs:
            fail(f"{path} is of the {report['mode']} mode, which has no SDC here")
        if report["corner"] not in args.corners:
            fail(f"{path} is of the {report['corner']} corner, which is not judged")
        if key in reports:
            fail(f"the {key[0]} corner in {key[1]} mode is given twice")
        reports[key] = report
    missing = [f"{corner} {mode}" for mode in sdcs for corner in args.corners if (corner, mode) not in reports]
    if missing:
        fail(f"no report of {', '.join(missing)}")

    # each clock's limit is the least that names it; a pin takes the least of its clocks'
    clock_limits = {}
    for mode in sdcs:
        clocks = reports[(args.corners[0], mode)]["clocks"]
        for corner in args.corners:
            if sorted(reports[(corner, mode)]["clocks"]) != sorted(clocks):
                fail(f"the {corner} corner in {mode} mode has the clocks {sorted(reports[(corner, mode)]['clocks'])}, "
                     f"the {args.corners[0]} corner {sorted(clocks)}")
        for value, patterns in limits[mode]:
            for pattern in patterns:
                if not fnmatch.filter(clocks, pattern):
                    fail(f"{sdcs[mode]}: the clock-path limit names {pattern}, which matches no clock of {mode} mode")
        for clock in clocks:
            named = [value for value, patterns in limits[mode] if any(fnmatch.fnmatchcase(clock, p) for p in patterns)]
            if not named:
                fail(f"{sdcs[mode]} sets no clock-path slew limit on {clock}")
            clock_limits[(mode, clock)] = min(named)

    print(f"{'corner':8} {'mode':6} {'clock':10} {'limit':>6} {'pins':>6} {'worst':>7}  pin")
    over = []
    judged = 0
    for mode in sdcs:
        for corner in args.corners:
            report = reports[(corner, mode)]
            pins = report["clock_pins"]
            outputs = {pin["pin"].rsplit("/", 1)[0] for pin in pins if pin["direction"] == "output"}
            kinds = {}
            for clock in report["clocks"]:
                mine = [pin for pin in pins if clock in pin["clocks"]]
                if not mine:
                    fail(f"the {corner} corner in {mode} mode has no pin of {clock}")
                worst = max(mine, key=lambda pin: pin["slew"])
                print(f"{corner:8} {mode:6} {clock:10} {clock_limits[(mode, clock)]:6g} {len(mine):6} "
                      f"{worst['slew']:7.2f}  {worst['pin']}")
            for pin in pins:
                limit = min(clock_limits[(mode, clock)] for clock in pin["clocks"])
                kinds[kind(pin, outputs)] = kinds.get(kind(pin, outputs), 0) + 1
                if pin["slew"] > limit:
                    over.append((pin["slew"] - limit, corner, mode, pin, limit))
            judged += len(pins)
            print(f"{corner:8} {mode:6} {len(pins)} pins: "
                  + ", ".join(f"{count} {name}s" for name, count in sorted(kinds.items())))

    if over:
        over.sort(key=lambda entry: -entry[0])
        for excess, corner, mode, pin, limit in over[:SHOWN]:
            print(f"check_clock_slew: FAIL {corner} {mode} {pin['pin']} ({pin['cell']}) {pin['slew']:.2f} ps "
                  f"over {limit:g} ps")
        if len(over) > SHOWN:
            print(f"check_clock_slew: and {len(over) - SHOWN} more")
        print(f"check_clock_slew: {len(over)} pin slews over their clock-path limit, of {judged} judged")
        return 1
    print(f"check_clock_slew: every clock pin within its clock-path limit, {judged} pins judged")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Fail on what the layout flow must never hand on: unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies, unrouted nets, router markers, and
negative slack that the pending list of the sign-off does not carry."""
import argparse
import json
import math
import re
import sys

REQUIRED = ["macros", "illegal_macros", "unconnected_supply_pins", "unrouted_nets",
            "power_grid_failed VDD", "power_grid_failed VSS"]
MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# what the timer says of a constraint whose object list comes back empty
UNMATCHED = re.compile(r"\[(WARNING|ERROR) STA-\d+\].*(not found|matches nothing|no objects|empty)", re.I)


def read(path, problems):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--checks", required=True, help="flow_checks.rpt of the final stage")
    parser.add_argument("--check-setup", required=True, help="check_setup report of the final stage")
    parser.add_argument("--logs", nargs="+", required=True, help="stage logs that read the constraints")
    parser.add_argument("--drc", required=True, help="router report of the last detailed route")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--macros", type=int, required=True, help="macros that the design holds")
    parser.add_argument("--timing", nargs="+", required=True,
                        help="clock reports, one corner and mode a session, with the worst slacks")
    args = parser.parse_args()
    problems = []

    figures = {}
    not_endpoints = set()
    text = read(args.checks, problems)
    for number, line in enumerate((text or "").splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] in ("illegal_macro", "unconnected_supply_pin", "unrouted_net"):
            continue
        if fields[0] in ("clock_output_port", "unread_input_port") and len(fields) == 2:
            not_endpoints.add(fields[1])
            continue
        try:
            value = float(fields[-1])
        except ValueError:
            value = None
        if len(fields) < 2 or value is None or math.isnan(value):
            problems.append(f"{args.checks}:{number}: unparsed line: {line}")
            continue
        figures[" ".join(fields[:-1])] = value
    if text is not None:
        for key in REQUIRED:
            if key not in figures:
                problems.append(f"{args.checks}: no {key}")

    if figures.get("macros") is not None and figures["macros"] != args.macros:
        problems.append(f"{figures['macros']:.0f} macros placed, {args.macros} expected")
    for key in ("illegal_macros", "unconnected_supply_pins", "unrouted_nets",
                "power_grid_failed VDD", "power_grid_failed VSS"):
        if figures.get(key):
            details = [line for line in (text or "").splitlines() if line.split()[0] in
                       ("illegal_macro", "unconnected_supply_pin", "unrouted_net")][:5]
            problems.append(f"{key} {figures[key]:.0f} " + "; ".join(details))

    # the timer's list of unconstrained endpoints, less ports that carry a clock or are never read
    setup = read(args.check_setup, problems)
    if setup is not None:
        lines = [line.strip() for line in setup.splitlines() if line.strip()]
        left = []
        listing = False
        for line in lines:
            if re.match(r"Warning: There (are \d+ unconstrained endpoints|is 1 unconstrained endpoint)\.$", line):
                listing = True
            elif listing and re.fullmatch(r"\S+", line):
                if line not in not_endpoints:
                    left.append(line)
            else:
                listing = False
                left.append(line)
        if left:
            problems.append(f"check_setup is not clean: {' '.join(left[:6])}"
                            + (f" and {len(left) - 6} more" if len(left) > 6 else ""))

    for log in args.logs:
        for line in (read(log, problems) or "").splitlines():
            if UNMATCHED.search(line):
                problems.append(f"{log}: {line.strip()}")

    drc = read(args.drc, problems)
    if drc is not None:
        markers = len(re.findall(r"^\s*violation type:", drc, re.M))
        if markers:
            problems.append(f"{markers} router violations in {args.drc}")

    # slack from sessions of one corner each, since a generated clock's latency mixes corners
    # in a session that holds both
    slacks = {}
    for path in args.timing:
        try:
            with open(path) as handle:
                report = json.load(handle)
            key = (report["mode"], report["corner"])
            values = [float(report["setup_slack_ps"]), float(report["hold_slack_ps"])]
        except (OSError, ValueError, KeyError, TypeError) as error:
            problems.append(f"cannot read the slacks of {path}: {error}")
            continue
        if any(math.isnan(value) for value in values):
            problems.append(f"{path}: a slack is not a number")
        elif key in slacks:
            problems.append(f"{path}: {key[0]} at {key[1]} is given twice")
        else:
            slacks[key] = values
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in slacks:
                problems.append(f"no slack report of {mode} at {corner}")

    pending = read(args.pending, problems) or ""
    slack_pending = any(line.split()[0] == "vdc:slack" for line in pending.splitlines() if line.strip())
    for (mode, corner), values in sorted(slacks.items()):
        for kind, value in zip(("setup", "hold"), values):
            figures[f"{kind}_slack_ps {mode} {corner}"] = value
            if value >= 0:
                continue
            if slack_pending:
                print(f"check_flow: {kind} slack {value:.1f} ps in {mode} at {corner}, listed as pending")
            else:
                problems.append(f"{kind} slack {value:.1f} ps in {mode} at {corner} and no vdc:slack row in {args.pending}")

    for problem in problems:
        print(f"check_flow: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("check_flow: PASS " + ", ".join(f"{key} {value:g}" for key, value in figures.items()))


if __name__ == "__main__":
    main()

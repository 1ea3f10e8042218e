#!/usr/bin/env python3
"""Hold a hand-off SDC to standing alone and to meaning what the mode's own SDC meant.

It must consist of SDC commands only (no file sourced, no procedure called), read in a fresh
session without an error or a warning, come back unchanged when that session writes it again
(so no name matched more or fewer objects than it was written for), leave no endpoint
unconstrained but the ports that carry a clock or are never read, and give the same worst slacks
of every clock and of the sampled ports as the original constraints did on the same layout.
"""
import argparse
import math
import re
import sys
from collections import Counter

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_clock_sense", "set_sense", "set_input_delay", "set_output_delay", "set_load",
    "set_driving_cell", "set_input_transition", "set_case_analysis", "set_logic_zero",
    "set_logic_one", "set_timing_derate", "set_false_path", "set_multicycle_path",
    "set_max_delay", "set_min_delay", "set_disable_timing", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_units", "set_operating_conditions",
    "set_wire_load_model", "set_min_pulse_width", "set_max_time_borrow", "set_port_fanout_number",
    "set_fanout_load", "set_resistance", "set_max_area", "set_clock_gating_check",
}
TOLERANCE_PS = 0.001


def fail_all(problems):
    for problem in problems:
        print(f"handoff_check_sdc: {problem}", file=sys.stderr)
    sys.exit(1)


def read(path, problems):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return None


def commands(text):
    joined = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def check_commands(path, text, problems):
    found = commands(text)
    if not found:
        problems.append(f"{path}: no command")
    for command in found:
        word = command.split()[0]
        if word not in SDC_COMMANDS:
            problems.append(f"{path}: {word} is no SDC command: {command[:100]}")
        if re.search(r"\[\s*(source|proc)\b|\b(at_mean_arrival|mean_clock_arrival)\b|/opt/", command):
            problems.append(f"{path}: leans on another file or procedure: {command[:100]}")
    for word in ("create_clock", "set_input_delay", "set_output_delay", "set_clock_uncertainty",
                 "set_timing_derate", "set_load"):
        if not any(command.split()[0] == word for command in found):
            problems.append(f"{path}: no {word}")
    return found


def check_log(path, text, problems):
    lines = text.splitlines()
    try:
        start = next(number for number, line in enumerate(lines) if line.startswith("handoff: reading "))
        end = next(number for number, line in enumerate(lines) if line == "handoff: constraints read")
    except StopIteration:
        problems.append(f"{path}: the constraints were not read to the end")
        return
    for line in lines[start + 1:end]:
        if re.search(r"warning|error", line, re.I):
            problems.append(f"{path}: reading the SDC: {line.strip()}")
    for line in lines[end + 1:]:
        if re.search(r"\berror\b", line, re.I):
            problems.append(f"{path}: {line.strip()}")
    if "handoff: done" not in lines:
        problems.append(f"{path}: the session did not finish")


def read_paths(path, problems):
    text = read(path, problems)
    figures = {}
    for number, line in enumerate((text or "").splitlines(), 1):
        fields = line.split()
        if len(fields) != 4 or fields[0] not in ("clock", "port") or fields[2] not in ("max", "min"):
            problems.append(f"{path}:{number}: unparsed line: {line}")
            continue
        value = fields[3]
        if value != "none":
            try:
                value = float(value)
            except ValueError:
                problems.append(f"{path}:{number}: {value} is not a number")
                continue
            if math.isnan(value):
                problems.append(f"{path}:{number}: slack is not a number")
                continue
        figures[tuple(fields[:3])] = value
    if text is not None and not any(key[0] == "clock" for key in figures):
        problems.append(f"{path}: no clock slack")
    return figures


def compare_paths(original_path, check_path, problems):
    original = read_paths(original_path, problems)
    checked = read_paths(check_path, problems)
    if set(original) != set(checked):
        problems.append(f"{check_path}: other clocks or ports than {original_path}")
    timed = 0
    for key in sorted(set(original) & set(checked)):
        before, after = original[key], checked[key]
        if before == "none" or after == "none":
            if before != after:
                problems.append(f"{' '.join(key)}: slack {before} with the original SDC, {after} with the hand-off SDC")
            continue
        timed += 1
        if abs(before - after) > TOLERANCE_PS:
            problems.append(f"{' '.join(key)}: slack {before} ps with the original SDC, {after} ps with the hand-off SDC")
    if not timed:
        problems.append(f"{check_path}: no path timed")
    return timed


def read_setup(path, problems):
    """Unconstrained endpoints, the other warnings of check_setup, and the ports that need no constraint."""
    text = read(path, problems)
    unconstrained, others, exempt = set(), [], set()
    section = None
    for line in (text or "").splitlines():
        if not line.strip():
            continue
        words = line.split()
        if words[0] in ("clock_output_port", "unread_input_port") and len(words) == 2:
            exempt.add(words[1])
        elif re.match(r"Warning: There (are|is) \d+ unconstrained endpoints?\.", line):
            section = "unconstrained"
        elif line.startswith(" ") and section == "unconstrained":
            unconstrained.add(line.strip())
        elif line.startswith(" ") and section == "other":
            others.append(line.strip())
        else:
            section = "other"
            others.append(line.strip())
    return unconstrained, others, exempt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="hand-off SDC")
    parser.add_argument("--log", required=True, help="log of the fresh session that read it")
    parser.add_argument("--rewritten", required=True, help="the SDC as that session wrote it again")
    parser.add_argument("--paths", nargs=2, required=True, metavar=("ORIGINAL", "CHECK"))
    parser.add_argument("--setup", nargs=2, required=True, metavar=("ORIGINAL", "CHECK"))
    args = parser.parse_args()
    problems = []

    text = read(args.sdc, problems)
    found = check_commands(args.sdc, text, problems) if text is not None else []
    log = read(args.log, problems)
    if log is not None:
        check_log(args.log, log, problems)
    rewritten = read(args.rewritten, problems)
    # the writer orders some commands by hash, so the two are compared as multisets
    if rewritten is not None and text is not None and Counter(commands(rewritten)) != Counter(commands(text)):
        changed = list((Counter(commands(rewritten)) - Counter(commands(text))) +
                       (Counter(commands(text)) - Counter(commands(rewritten))))
        problems.append(f"{args.rewritten}: the session wrote back {len(changed)} commands otherwise, "
                        f"such as {changed[0][:100]}")

    timed = compare_paths(*args.paths, problems)

    original_open, _, _ = read_setup(args.setup[0], problems)
    unconstrained, others, exempt = read_setup(args.setup[1], problems)
    for line in others:
        problems.append(f"{args.setup[1]}: {line}")
    left = sorted(unconstrained - exempt)
    if left:
        problems.append(f"{args.setup[1]}: {len(left)} unconstrained endpoints, such as {', '.join(left[:5])}")
    if unconstrained != original_open:
        problems.append(f"{args.setup[1]}: other unconstrained endpoints than with the original SDC")

    if problems:
        fail_all(problems)
    print(f"handoff_check_sdc: {args.sdc}: {len(found)} commands, read clean, written back unchanged, "
          f"{timed} slacks equal to the original's, {len(unconstrained)} unconstrained endpoints, "
          f"all of them clock outputs or unread inputs")


if __name__ == "__main__":
    main()

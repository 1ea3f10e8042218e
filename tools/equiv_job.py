#!/usr/bin/env python3
"""Write the netlist copy, the synthesis hints and the job file of an eqcheck run under WORK."""
import argparse
import os
import pathlib
import re
import shutil
import sys


def fail(message):
    sys.exit(f"equiv_job: {message}")


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def remove_ports(text, top, ports):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"module {top} not found in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"port {port} is not in the header of {top}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # the port's nets stay, as wires, so that the cells that drove it are still compared
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            fail(f"output {port} is declared {count} times")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    # eqcheck refuses paths through symbolic links, and wants its inputs one folder below WORK
    work = pathlib.Path(args.work)
    if work.resolve() != work.absolute():
        fail(f"{work} passes through a symbolic link")
    inputs = work / "in"
    for name in ("reference.v", "reference.v.boxes"):
        if not (inputs / name).is_file():
            fail(f"{inputs / name} is missing; gatesyn ref writes it first")
    for path in [args.netlist, *args.liberty]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if not os.path.isfile(os.path.join(args.stages, "hints.lec")):
        fail(f"{args.stages} holds no synthesis stages")

    text = pathlib.Path(args.netlist).read_text()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    (inputs / "netlist.v").write_text(text)

    # hard links, not symbolic ones
    stages = inputs / "stages"
    if stages.exists():
        shutil.rmtree(stages)
    shutil.copytree(args.stages, stages, copy_function=os.link)

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    # several asynchronous clocks need control_rule off, so crossings and glitches go unchecked here
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off" if len(args.clock) > 1 else "control_rule: on",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

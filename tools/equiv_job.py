#!/usr/bin/env python3
"""Write the netlist copy, the synthesis hints and the job file of an eqcheck run under WORK."""
import argparse
import gzip
import os
import pathlib
import re
import shutil
import sys


# kinds of the reference's findings
KNOWN_FINDINGS = {"wire", "memory", "module", "file", "box", "x", "z", "undriven", "init", "latch", "async",
                  "full_case", "parallel_case", "case_equality", "timing", "checks", "library", "warning", "stop"}
# an x, an undriven net or an unchecked case leaves a value open
OPEN_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}
REFUSED_FINDINGS = {"z", "stop"}

INSTANCE = re.compile(r"^\s*(?P<type>[A-Za-z]\w*)\s+(?P<name>\\\S+\s|\w+)\s*\((?P<pins>.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
FLIP_FLOP = re.compile(r"DFF|SDF")

# gates and their duals, with the same pins
SWAPS = {"AND2x2": "OR2x2", "OR2x2": "AND2x2", "NAND2x1": "NOR2x1", "NOR2x1": "NAND2x1",
         "NAND2x1p5": "NOR2x1p5", "NOR2x1p5": "NAND2x1p5", "XOR2x1": "XNOR2x1", "XNOR2x1": "XOR2x1",
         "XOR2x2": "XNOR2x2", "XNOR2x2": "XOR2x2", "AND3x1": "OR3x1", "OR3x1": "AND3x1",
         "NAND2x2": "NOR2x2", "NOR2x2": "NAND2x2"}
BUFFER = re.compile(r"^(BUF|HB)")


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


def open_values(path):
    """Counts the findings that leave a value open, and stops on those that the job cannot take."""
    counts = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        kind, _, place = line.partition(" ")
        if kind not in KNOWN_FINDINGS or not place.strip():
            fail(f"{path}:{number}: finding not understood: {line!r}")
        if kind in REFUSED_FINDINGS:
            fail(f"{path}:{number}: the reference holds {kind} ({place.strip()}), which this job does not take")
        if kind in OPEN_FINDINGS:
            counts[kind] = counts.get(kind, 0) + 1
    return counts


def library_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cells.update(re.findall(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", library.read(), re.M))
    return cells


def break_one_gate(text, liberty):
    """Swaps the first gate that drives a single-bit output port through buffers alone and has a dual in
    the libraries, else the first such gate that loads a flip-flop's D pin."""
    cells = list(INSTANCE.finditer(text))
    drivers = {}
    for cell in cells:
        for pin, net in PIN.findall(cell.group("pins")):
            if pin == "Y":
                drivers[net.strip()] = cell
    known = library_cells(liberty)

    # a difference at an output shows in the cycle that it is made, so the proof finds it at once,
    # where one inside a register can leave the search with no register relation to stand on
    for port in re.findall(r"^\s*output\s+(\w+)\s*;", text, re.M):
        driver = drivers.get(port)
        while driver is not None and BUFFER.match(driver.group("type")):
            inputs = [net.strip() for pin, net in PIN.findall(driver.group("pins")) if pin == "A"]
            driver = drivers.get(inputs[0]) if inputs else None
        if driver is None:
            continue
        base, _, corner = driver.group("type").partition("_")
        if base in SWAPS and f"{SWAPS[base]}_{corner}" in known:
            swapped = f"{SWAPS[base]}_{corner}"
            print(f"equiv_job: {driver.group('name').strip()} ({driver.group('type')}, driving output {port}) "
                  f"made {swapped}")
            return text[:driver.start("type")] + swapped + text[driver.end("type"):]
    for cell in cells:
        if not FLIP_FLOP.match(cell.group("type")):
            continue
        data = [net.strip() for pin, net in PIN.findall(cell.group("pins")) if pin == "D"]
        driver = drivers.get(data[0]) if data else None
        if driver is None:
            continue
        base, _, corner = driver.group("type").partition("_")
        if base not in SWAPS or f"{SWAPS[base]}_{corner}" not in known:
            continue
        swapped = f"{SWAPS[base]}_{corner}"
        print(f"equiv_job: {driver.group('name').strip()} ({driver.group('type')}, loading the D pin of "
              f"{cell.group('name').strip()}) made {swapped}")
        return text[:driver.start("type")] + swapped + text[driver.end("type"):]
    fail("no gate that loads a flip-flop's D pin has a swap in the libraries")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--remove-port", nargs="*", default=[])
    parser.add_argument("--constant", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--wall", type=int, default=300)
    parser.add_argument("--break-gate", action="store_true")
    args = parser.parse_args()

    # eqcheck refuses paths through symbolic links, and wants its inputs one folder below WORK
    work = pathlib.Path(args.work)
    if work.resolve() != work.absolute():
        fail(f"{work} passes through a symbolic link")
    inputs = work / "in"
    for name in ("reference.v", "reference.v.boxes"):
        if not (inputs / name).is_file():
            fail(f"{inputs / name} is missing; gatesyn ref writes it first")
    for path in [args.netlist, args.findings, *args.liberty]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if not os.path.isfile(os.path.join(args.stages, "hints.lec")):
        fail(f"{args.stages} holds no synthesis stages")

    text = pathlib.Path(args.netlist).read_text()
    if args.remove_port:
        text = remove_ports(text, args.top, args.remove_port)
    if args.break_gate:
        text = break_one_gate(text, args.liberty)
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

    # an x of the reference is never a don't-care: the netlist has to agree whatever the x holds, so
    # an x that reaches a compared point ends the proof in a difference or with no answer
    open_kinds = open_values(args.findings)
    if open_kinds:
        listed = ", ".join(f"{count} {kind}" for kind, count in sorted(open_kinds.items()))
        print(f"equiv_job: the reference leaves values open ({listed}), which the netlist must match at any value")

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

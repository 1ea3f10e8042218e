#!/usr/bin/env python3
"""Compare the block's timing model with the flat layout, port by port.

The model is timed inside a shell netlist that has the block's ports, and the flat layout on its
own netlist and parasitics, both under one set of port constraints. The constraints are the
hand-off SDC of the corner with what the model cannot see taken out: the reference pins of the
port delays (so every delay counts from the clock at its port), the driving cells (the model is
written without them), the latency-free bounds (the model folds the clock latency into its checks,
so the power-fail input is given an input delay on core_clk and mgmt_clk instead, and the
crossings between clocks are left out), and, for the model, the derates of the SRAM cells, which
it does not hold. The model keeps the global derates, as a top would apply them: its checks were
computed with them, but its delay arcs are written without them.
"""
import argparse
import csv
import math
import re
import sys

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")
BIT = re.compile(r"^(\w+)\[(\d+)\]$")


def fail(message):
    sys.exit(f"handoff_compare: {message}")


def read_ports(netlist, top):
    """Direction, and the bit range of each bus, from the top module's declarations."""
    ports = {}
    inside = False
    try:
        with open(netlist) as handle:
            for line in handle:
                if line.startswith("module "):
                    inside = line.split()[1].split("(")[0] == top
                    continue
                if not inside:
                    continue
                if line.startswith("endmodule"):
                    break
                match = PORT_DECLARATION.match(line)
                if match:
                    direction, _, high, low, name = match.groups()
                    ports[name] = (direction, None if high is None else (int(high), int(low)))
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")
    if not ports:
        fail(f"{netlist} declares no ports of {top}")
    return ports


def bits(ports, name):
    if name not in ports:
        fail(f"the netlist has no port {name}")
    direction, width = ports[name]
    if width is None:
        return [name]
    high, low = width
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


def write_shell(args):
    ports = read_ports(args.netlist, args.top)
    lines = [f"module {args.top}_shell ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {args.top} u_block (", connections, "  );", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


def write_sample(args):
    """Every port of each interface, with the clock that its constraints name."""
    ports = read_ports(args.netlist, args.top)
    rows = []
    for name in ["mc_req_ready", "mc_rd_valid", "mc_rd_data", "mc_rd_last"]:
        rows += [("west_in", bit, "core_clk") for bit in bits(ports, name)]
    for name in ["mc_req_valid", "mc_req_addr", "mc_rd_ready"]:
        rows += [("west_out", bit, "core_clk") for bit in bits(ports, name)]
    for name, width in (("fch_dq", 16), ("fch_ctl", 4)):
        for bit in bits(ports, name):
            rows.append(("lane_out", bit, f"fch_fwd{int(BIT.match(bit).group(2)) // width}"))
    rows += [("lane_status", bit, "fch_clk") for bit in bits(ports, "fch_status")]
    for name in ["reg_req", "reg_wr", "reg_addr", "reg_wdata"]:
        rows += [("reg_in", bit, "mgmt_clk") for bit in bits(ports, name)]
    for name in ["reg_ack", "reg_rdata"]:
        rows += [("reg_out", bit, "mgmt_clk") for bit in bits(ports, name)]
    rows += [("power_fail", "pwr_fail_n", "core_clk"), ("power_fail", "pwr_fail_n", "mgmt_clk")]
    with open(args.out, "w") as handle:
        for row in rows:
            handle.write(" ".join("{" + field + "}" for field in row) + "\n")


def commands(path):
    """The SDC's commands, with continued lines joined."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def write_constraints(args):
    flat = []
    dropped = {"driving cell": 0, "reference pin": 0, "port bound": 0, "crossing bound": 0, "derate": 0}
    for command in commands(args.sdc):
        word = command.split()[0]
        if word == "set_driving_cell":
            dropped["driving cell"] += 1
            continue
        if word == "set_max_delay" and re.search(r"-from\s+(\[list\s+)?\[get_ports", command):
            dropped["port bound"] += 1
            continue
        crossing = re.match(r"set_max_delay\s+-ignore_clock_latency\s+(-from\s+\[get_clocks\s+\{\w+\}\]\s+"
                            r"-to\s+\[get_clocks\s+\{\w+\}\])\s+[\d.]+$", command)
        if crossing:
            dropped["crossing bound"] += 1
            flat.append(f"set_false_path {crossing.group(1)}")
            continue
        command, count = re.subn(r"\s+-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", command)
        dropped["reference pin"] += count
        flat.append(command)
    for clock in args.async_clock:
        flat.append(f"set_input_delay 0 -clock [get_clocks {{{clock}}}] -add_delay [get_ports {{{args.async_port}}}]")

    model = []
    for command in flat:
        word = command.split()[0]
        if word == "current_design":
            continue
        if word == "set_timing_derate" and "get_lib_cells" in command:
            dropped["derate"] += 1
            continue
        if re.search(r"\[get_(pins|cells|lib_cells|nets)\b", command):
            fail(f"a constraint names an inner object, which the model does not have: {command[:120]}")
        model.append(command)

    for key in ("driving cell", "port bound", "crossing bound", "derate"):
        if not dropped[key]:
            fail(f"{args.sdc}: no {key} found to take out, so the SDC is not the one this script knows")
    for path, lines in ((args.flat, flat), (args.model, model)):
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def read_slacks(path):
    rows = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 8:
                    fail(f"{path}:{number}: unparsed line")
                interface, port, clock, side, slack, start, end, macro = fields
                value = None
                if slack != "none":
                    try:
                        value = float(slack)
                    except ValueError:
                        fail(f"{path}:{number}: slack {slack} is not a number")
                    if math.isnan(value):
                        fail(f"{path}:{number}: slack is not a number")
                rows[(interface, port, clock, side)] = (value, start, end, macro == "1")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} holds no paths")
    return rows


INTERFACES = [
    ("west_in", "west memory port inputs"),
    ("west_out", "west memory port outputs"),
    ("lane_out", "lane outputs against their forwarded clocks"),
    ("lane_status", "lane status inputs"),
    ("reg_in", "register port inputs"),
    ("reg_out", "register port outputs"),
    ("power_fail", "power-fail input"),
]


def write_table(args):
    results = []
    problems = []
    untimed = {}
    for corner, flat_path, model_path in args.corner:
        flat = read_slacks(flat_path)
        model = read_slacks(model_path)
        if set(flat) != set(model):
            problems.append(f"{corner}: the two samples differ")
        for key in sorted(set(flat) & set(model)):
            interface, port, clock, side = key
            flat_slack, start, end, macro = flat[key]
            model_slack = model[key][0]
            if flat_slack is None and model_slack is None:
                untimed.setdefault((corner, interface), set()).add((port, clock, side))
                continue
            if flat_slack is None or model_slack is None:
                problems.append(f"{corner} {port} {side}: timed only in the "
                                f"{'model' if flat_slack is None else 'flat layout'}")
                continue
            results.append({"corner": corner, "interface": interface, "port": port, "clock": clock,
                            "check": "setup" if side == "max" else "hold",
                            "flat_ps": flat_slack, "model_ps": model_slack,
                            "difference_ps": round(model_slack - flat_slack, 2),
                            "through_sram": int(macro), "start": start, "end": end})

    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(results[0]) if results else ["corner"])
        writer.writeheader()
        writer.writerows(results)

    lines = [".. generated by make handoff-compare (scripts/handoff_compare.py)", "",
             ".. list-table:: Largest difference of the model's slack from the flat layout's, by interface",
             "   :header-rows: 1", "",
             "   * - Interface", "     - Corner", "     - Check", "     - Paths", "     - Port",
             "     - Flat (ps)", "     - Model (ps)", "     - Difference (ps)", "     - Note"]
    for interface, title in INTERFACES:
        for corner, _, _ in args.corner:
            for check in ("setup", "hold"):
                rows = [row for row in results if row["interface"] == interface
                        and row["corner"] == corner and row["check"] == check]
                if not rows:
                    continue
                worst = max(rows, key=lambda row: (abs(row["difference_ps"]), row["port"]))
                note = "through an SRAM, estimate" if worst["through_sram"] else ""
                lines += [f"   * - {title}", f"     - {corner}", f"     - {check}", f"     - {len(rows)}",
                          f"     - {worst['port']}", f"     - {worst['flat_ps']:.2f}",
                          f"     - {worst['model_ps']:.2f}", f"     - {worst['difference_ps']:+.2f}",
                          f"     - {note}"]
    lines.append("")
    for corner, _, _ in args.corner:
        through = sum(row["through_sram"] for row in results if row["corner"] == corner)
        total = sum(1 for row in results if row["corner"] == corner)
        lines.append(f"At {corner}, {through} of the {total} paths compared start or end at an SRAM.")
    for (corner, interface), checks in sorted(untimed.items()):
        lines.append(f"At {corner}, {len(checks)} checks of the {dict(INTERFACES)[interface]} are untimed on both sides.")
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    for problem in problems:
        print(f"handoff_compare: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    if not results:
        fail("no path was timed on both sides")
    print(f"handoff_compare: {len(results)} port checks compared, largest difference "
          f"{max(abs(row['difference_ps']) for row in results):.2f} ps")


def main():
    parser = argparse.ArgumentParser()
    commands_parser = parser.add_subparsers(dest="command", required=True)

    shell = commands_parser.add_parser("shell", help="netlist that holds the model alone")
    shell.add_argument("--netlist", required=True)
    shell.add_argument("--top", required=True)
    shell.add_argument("--out", required=True)
    shell.set_defaults(run=write_shell)

    sample = commands_parser.add_parser("sample", help="ports of each interface with their clocks")
    sample.add_argument("--netlist", required=True)
    sample.add_argument("--top", required=True)
    sample.add_argument("--out", required=True)
    sample.set_defaults(run=write_sample)

    constraints = commands_parser.add_parser("sdc", help="constraints for both sides")
    constraints.add_argument("--sdc", required=True, help="hand-off SDC of the corner")
    constraints.add_argument("--async-port", default="pwr_fail_n")
    constraints.add_argument("--async-clock", nargs="+", default=["core_clk", "mgmt_clk"])
    constraints.add_argument("--flat", required=True)
    constraints.add_argument("--model", required=True)
    constraints.set_defaults(run=write_constraints)

    table = commands_parser.add_parser("table", help="differences by interface")
    table.add_argument("--corner", nargs=3, action="append", required=True,
                       metavar=("CORNER", "FLAT", "MODEL"))
    table.add_argument("--csv", required=True)
    table.add_argument("--rst", required=True)
    table.set_defaults(run=write_table)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()

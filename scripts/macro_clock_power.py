#!/usr/bin/env python3
"""Power of the macros by group and by clock pin, from a sign-off power run.

The clock pin's share is its Liberty energy an edge times the pin's toggle rate in the
run's activity, so it counts only the edges that reach the pin. The instance power is
sign-off's own, without the stated power that it adds to each macro.
"""
import argparse
import collections
import csv
import pathlib
import re
import sys

GROUPS = (
    ("history RAMs", "fakeram_256x64", (("clk", "core_clk"),)),
    ("tables", "fakeregfile_128x64", (("wclk", "core_clk"), ("rclk", "core_clk"))),
    ("staging buffers", "fakeregfile_64x64", (("wclk", "core_clk"), ("rclk", "fch_clk"))),
)
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"macro_clock_power: {message}")


def edge_energy(liberty, pin):
    """The pin's rise and fall energy in pJ, which the models give as one value for every slew."""
    text = pathlib.Path(liberty).read_text()
    found = re.search(r"pin\(\s*%s\s*\)\s*\{(.*?)\n    \}" % re.escape(pin), text, re.S)
    if not found:
        fail(f"{liberty} has no pin {pin}")
    energies = []
    for kind in ("rise_power", "fall_power"):
        table = re.search(kind + r"\([^)]*\)\s*\{[^}]*values\s*\(\"([^\"]+)\"\)", found.group(1))
        if not table:
            fail(f"{liberty}: pin {pin} has no {kind}")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            fail(f"{liberty}: pin {pin} has a {kind} that depends on slew")
        energies.append(values.pop())
    return energies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power folder (instances.tsv)")
    parser.add_argument("--activity", required=True, help="sign-off's activity.tcl")
    parser.add_argument("--lib-dir", required=True)
    args = parser.parse_args()

    activity = {}
    with open(args.activity) as handle:
        for line in handle:
            found = ACTIVITY.match(line.strip())
            if found:
                activity[found.group(1).replace("\\", "")] = float(found.group(2))
    if not activity:
        fail(f"{args.activity} holds no activity")

    power = collections.defaultdict(float)
    instances = collections.defaultdict(list)
    with open(pathlib.Path(args.power) / "instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["cell"]] += float(row["total_w"]) * 1e3
            instances[row["cell"]].append(row["instance"])

    for clock in ("core_clk", "fch_clk"):
        if clock not in activity:
            fail(f"no activity for the port {clock}")

    print("| macros | count | clock pin toggle rate (% of its clock) | clock pin power (mW) | instance power (mW) |")
    print("|---|---|---|---|---|")
    for title, cell, pins in GROUPS:
        names = instances.get(cell)
        if not names:
            fail(f"no {cell} in {args.power}/instances.tsv")
        clock_mw = 0.0
        rates = []
        for pin, clock in pins:
            rise, fall = edge_energy(pathlib.Path(args.lib_dir) / f"{cell}.lib", pin)
            for name in names:
                key = f"{name}.{pin}"
                if key not in activity:
                    fail(f"no activity for {key}")
                toggles = activity[key]
                rates.append(100.0 * toggles / activity[clock])
                clock_mw += (rise + fall) / 2 * 1e-12 * toggles * 1e3
        print(f"| {title} | {len(names)} | {min(rates):.1f} to {max(rates):.1f} | {clock_mw:.1f} | {power[cell]:.1f} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())

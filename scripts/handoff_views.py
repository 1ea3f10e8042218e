#!/usr/bin/env python3
"""Hold the hand-off views to what chip integration needs, and list them with their origin.

Every view must exist and hold something. The LEF abstract must have the final layout's
outline, a pin with shapes for every port of the netlist and for each supply, and obstructions
on the named layers. Each timing model must have a pin for every port, with arcs. The logical
netlist must hold no fill, tap or decap cell, and both netlists every port. The SPEF must name
the design and hold its nets.
"""
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")
PHYSICAL_CELL = re.compile(r"^\s*(FILLER\w*|TAPCELL\w*|DECAP\w*)\s+\S+\s*\(", re.M)


def port_bits(netlist, top, problems):
    """The bits of every port that the top module declares."""
    found = []
    inside = False
    try:
        with open(netlist) as handle:
            for line in handle:
                if line.startswith("module "):
                    inside = line.split()[1].split("(")[0] == top
                    continue
                if inside and line.startswith("endmodule"):
                    break
                match = PORT_DECLARATION.match(line) if inside else None
                if not match:
                    continue
                _, _, high, low, name = match.groups()
                if high is None:
                    found.append(name)
                else:
                    found += [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
    except OSError as error:
        problems.append(f"cannot read {netlist}: {error}")
    if not found:
        problems.append(f"{netlist}: no port of {top} declared")
    return found


def check_files(paths, problems):
    for path in paths:
        if not os.path.isfile(path):
            problems.append(f"missing view {path}")
        elif os.path.getsize(path) == 0:
            problems.append(f"empty view {path}")


def die_area(def_path, problems):
    try:
        with open(def_path) as handle:
            for number, line in enumerate(handle):
                match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    return [int(value) for value in match.groups()]
                if number > 200:
                    break
    except OSError as error:
        problems.append(f"cannot read {def_path}: {error}")
        return None
    problems.append(f"{def_path}: no DIEAREA")
    return None


def def_units(def_path):
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    return None


def check_lef(lef, top, ports, def_path, obstruction_layers, problems):
    try:
        with open(lef) as handle:
            text = handle.read()
    except OSError as error:
        problems.append(f"cannot read {lef}: {error}")
        return {}
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not macro:
        problems.append(f"{lef}: no MACRO {top}")
        return {}
    body = macro.group(1)

    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    area = die_area(def_path, problems)
    units = def_units(def_path)
    if not size:
        problems.append(f"{lef}: no SIZE")
    elif area and units:
        width = (area[2] - area[0]) / units
        height = (area[3] - area[1]) / units
        if abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
            problems.append(f"{lef}: outline {size.group(1)} by {size.group(2)} um, the layout's "
                            f"{width:.3f} by {height:.3f} um")

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, content = pin.groups()
        use = re.search(r"USE\s+(\w+)", content)
        layers = set()
        shapes = 0
        for port in re.finditer(r"PORT(.*?)END", content, re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] in (["RECT"], ["POLYGON"]) and layer:
                    layers.add(layer)
                    shapes += 1
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "layers": layers, "shapes": shapes}

    missing = [port for port in ports if port not in pins]
    shapeless = [name for name, pin in pins.items() if not pin["shapes"]]
    extra = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND") and name not in set(ports)]
    if missing:
        problems.append(f"{lef}: {len(missing)} ports without a pin, such as {', '.join(missing[:5])}")
    if shapeless:
        problems.append(f"{lef}: {len(shapeless)} pins without a shape, such as {', '.join(shapeless[:5])}")
    if extra:
        problems.append(f"{lef}: {len(extra)} signal pins that the netlist lacks, such as {', '.join(extra[:5])}")
    for use in ("POWER", "GROUND"):
        if not any(pin["use"] == use and pin["shapes"] for pin in pins.values()):
            problems.append(f"{lef}: no {use.lower()} pin with shapes")

    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    covered = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    lacking = [layer for layer in obstruction_layers if layer not in covered]
    if lacking:
        problems.append(f"{lef}: no obstruction on {', '.join(lacking)}")
    supplies = {name: sorted(pin["layers"]) for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    return {"pins": len(pins), "supplies": supplies, "obstructions": sorted(covered)}


def check_liberty(path, top, ports, clocks, problems):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return 0
    if not re.search(rf'cell\s*\(\s*"?{re.escape(top)}"?\s*\)', text):
        problems.append(f"{path}: no cell {top}")
    pins = {}
    for match in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        pins[match.group(1)] = match.end()
    missing = [port for port in ports if port not in pins]
    if missing:
        problems.append(f"{path}: {len(missing)} ports without a pin, such as {', '.join(missing[:5])}")
    for clock in clocks:
        start = pins.get(clock)
        if start is not None and not re.match(r"[^}]*clock\s*:\s*true", text[start:start + 400]):
            problems.append(f"{path}: {clock} is not a clock pin")
    arcs = len(re.findall(r"timing\s*\(\s*\)\s*\{", text))
    if not arcs:
        problems.append(f"{path}: no timing arc")
    return arcs


def check_netlists(logical, physical, top, ports, supplies, def_path, problems):
    for path, expected in ((logical, set(ports)), (physical, set(ports) | set(supplies))):
        found = port_bits(path, top, problems)
        if found and set(found) != expected:
            differing = sorted(set(found) ^ expected)
            problems.append(f"{path}: ports differ from the final netlist's and the supplies, "
                            f"such as {', '.join(differing[:5])}")
    try:
        with open(logical) as handle:
            stray = PHYSICAL_CELL.findall(handle.read())
        with open(physical) as handle:
            cells = len(PHYSICAL_CELL.findall(handle.read()))
    except OSError as error:
        problems.append(f"cannot read a netlist: {error}")
        return 0
    if stray:
        problems.append(f"{logical}: {len(stray)} fill, tap or decap cells, such as {stray[0]}")
    placed = 0
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and re.match(r"\s*-\s+\S+\s+(FILLER|TAPCELL|DECAP)", line):
                placed += 1
    if cells != placed:
        problems.append(f"{physical}: {cells} fill, tap and decap cells, the layout has {placed}")
    return cells


def check_spef(path, top, problems):
    nets = 0
    design = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.split()[:1] == ["*DESIGN"]:
                    design = line.split()[1].strip('"')
                elif line.startswith("*D_NET"):
                    nets += 1
    except OSError as error:
        problems.append(f"cannot read {path}: {error}")
        return 0
    if design != top:
        problems.append(f"{path}: design {design}, not {top}")
    if not nets:
        problems.append(f"{path}: no net")
    return nets


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


def write_manifest(args, views, facts):
    commit = git("rev-parse", "--short=12", "HEAD")
    changed = git("status", "--porcelain", "--untracked-files=no")
    layout = os.path.realpath(args.layout)
    lines = [".. generated by make handoff (scripts/handoff_views.py)", "",
             "Hand-off views", "==============", "",
             f"Built at commit {commit}{' with uncommitted changes' if changed else ''}, "
             f"from the final layout in ``{layout}``, "
             f"on {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC.", "",
             "Layout database: ``{}`` (sha256 {}).".format(os.path.basename(args.database), digest(args.database)[:16]),
             "", ".. list-table::", "   :header-rows: 1", "",
             "   * - View", "     - Bytes", "     - sha256"]
    for path in views:
        lines += [f"   * - ``{os.path.relpath(path, args.out_dir)}``", f"     - {os.path.getsize(path)}",
                  f"     - {digest(path)[:16]}"]
    lines += ["", *facts, ""]
    with open(os.path.join(args.out_dir, "manifest.rst"), "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out-dir", required=True, help="hand-off folder")
    parser.add_argument("--layout", required=True, help="final stage folder")
    parser.add_argument("--database", required=True, help="final database")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist of the layout stage")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--logical", required=True)
    parser.add_argument("--physical", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--obstruction-layers", nargs="+", required=True)
    parser.add_argument("--views", nargs="+", required=True, help="every file of the hand-off")
    args = parser.parse_args()
    problems = []

    check_files(args.views, problems)
    if problems:
        sys.exit("\n".join(f"handoff_views: {problem}" for problem in problems))

    ports = port_bits(args.netlist, args.top, problems)
    facts = []
    lef = check_lef(args.lef, args.top, ports, args.def_path, args.obstruction_layers, problems)
    if lef:
        facts.append(f"LEF abstract: {lef['pins']} pins, supplies "
                     + ", ".join(f"{name} on {' '.join(layers)}" for name, layers in sorted(lef["supplies"].items()))
                     + f", obstructions on {' '.join(lef['obstructions'])}.")
    for path in args.liberty:
        arcs = check_liberty(path, args.top, ports, args.clocks, problems)
        facts.append(f"``{os.path.basename(path)}``: {arcs} timing groups.")
    cells = check_netlists(args.logical, args.physical, args.top, ports, lef.get("supplies", {}),
                           args.def_path, problems)
    facts.append(f"Physical netlist: {cells} fill, tap and decap cells beyond the logical netlist.")
    nets = check_spef(args.spef, args.top, problems)
    facts.append(f"SPEF: {nets} nets.")

    if problems:
        sys.exit("\n".join(f"handoff_views: {problem}" for problem in problems))
    write_manifest(args, args.views, facts)
    print(f"handoff_views: {len(args.views)} views, {len(ports)} ports in the LEF and every model")


if __name__ == "__main__":
    main()

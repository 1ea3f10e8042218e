#!/usr/bin/env python3
"""Hold the placed layout and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

# the specification's targets
UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE = 0.5
ASPECT_RATIO = 1.2
ASPECT_TOLERANCE = 0.005
SCAN_CHAINS = 16
TOP_SIGNAL_LAYER = "M7"
POWER_LAYERS = {"M8", "M9"}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

WEST = re.compile(r"^(mc_.*|core_clk)$")
EAST = re.compile(r"^(fch_(dq|ctl|fwd|status)\[\d+\]|fch_clk)$")
ENGINE_MACRO = re.compile(r"^g_engine\[(\d+)\][./]u_engine[./](u_hist_[ab]_(even|odd)|u_table[01])[./]u_macro$")
STAGING_MACRO = re.compile(r"^g_lane\[(\d+)\][./]u_lane[./]u_staging[./]u_macro$")
LANE_PIN = re.compile(r"^fch_(dq|ctl|fwd|status)\[(\d+)\]$")
LANE_CELL = re.compile(r"^g_lane\[(\d+)\][./]u_lane[./]")
LANE_WIDTH = {"dq": 16, "ctl": 4, "fwd": 1, "status": 8}

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def read_config(path):
    values = {}
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def read_lefs(paths):
    """Cell sizes, pin directions and the edge that a block's signal pins sit on."""
    size, direction, kind, pin_x = {}, defaultdict(dict), {}, defaultdict(list)
    for path in paths:
        macro = pin = None
        use = "SIGNAL"
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and pin is None:
                kind[macro] = words[1]
            elif macro and words[0] == "SIZE":
                size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin, use = words[1], "SIGNAL"
            elif pin and words[0] == "DIRECTION":
                direction[macro][pin] = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "RECT" and use == "SIGNAL":
                pin_x[macro].append((float(words[1]), float(words[3])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    pin_side = {}
    for macro, spans in pin_x.items():
        if kind.get(macro) == "BLOCK":
            width = size[macro][0]
            if all(x0 < 0.1 for x0, _ in spans):
                pin_side[macro] = "west"
            elif all(x1 > width - 0.1 for _, x1 in spans):
                pin_side[macro] = "east"
    return size, direction, kind, pin_side


def read_def(path):
    design = {"components": {}, "pins": {}, "port_direction": {}, "blockages": [], "nets": {}, "rows": [], "special_layers": set(),
              "net_layers": set(), "unplaced_pins": []}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                    design["die"] = numbers
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += words
            if words[-1] != ";":
                continue
            parse_statement(design, section, statement)
            statement = []
    return design


def parse_statement(design, section, words):
    if section == "COMPONENTS":
        name = words[1].replace("\\", "")
        master = words[2]
        location = None
        orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]))
                orient = words[index + 5]
        design["components"][name] = (master, location, orient)
    elif section == "PINS":
        name = words[1].replace("\\", "")
        layer = None
        shape = None
        location = None
        for index, word in enumerate(words):
            if word == "LAYER" and layer is None:
                layer = words[index + 1]
                numbers = [int(w) for w in words[index + 2:index + 10] if w.lstrip("-").isdigit()]
                shape = numbers[:4]
            if word in ("PLACED", "FIXED") and location is None:
                location = (int(words[index + 2]), int(words[index + 3]))
        if "DIRECTION" in words:
            design["port_direction"][name] = words[words.index("DIRECTION") + 1]
        if location and shape:
            x = location[0] + (shape[0] + shape[2]) // 2
            y = location[1] + (shape[1] + shape[3]) // 2
            design["pins"][name] = (layer, x, y)
        elif "SPECIAL" not in words:
            design["unplaced_pins"].append(name)
    elif section == "BLOCKAGES":
        if "PLACEMENT" in words and "RECT" in words:
            numbers = [int(w) for w in words[words.index("RECT"):] if w.lstrip("-").isdigit()]
            design["blockages"].append(("SOFT" in words, numbers[:4]))
    elif section == "NETS":
        name = words[1].replace("\\", "")
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            pins.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        design["nets"][name] = pins
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and index + 1 < len(words):
                design["net_layers"].add(words[index + 1])
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "SHIELD") and index + 1 < len(words):
                design["special_layers"].add(words[index + 1])


def core_box(design):
    boxes = []
    for row in design["rows"]:
        site, x, y = row[2], int(row[3]), int(row[4])
        count_x, step_x = int(row[7]), int(row[11])
        boxes.append((x, y, x + count_x * step_x, y))
    height = int(round(0.27 * design["units"]))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes) + height)


def box_of(design, size, name):
    master, (x, y), orient = design["components"][name]
    width, height = (round(v * design["units"]) for v in size[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def facing(pin_side, orient):
    mirrored = orient in ("FN", "S")
    if pin_side == "west":
        return "east" if mirrored else "west"
    return "west" if mirrored else "east"


def area(design, size, kind, names=None):
    total = {"cells": 0.0, "macros": 0.0, "taps": 0.0}
    for name, (master, _, _) in design["components"].items():
        width, height = size[master]
        if kind.get(master) == "BLOCK":
            total["macros"] += width * height
        elif master.startswith("TAPCELL"):
            total["taps"] += width * height
        else:
            total["cells"] += width * height
    return total


def check_outline(design, config):
    x0, y0, x1, y1 = design["die"][:4]
    ratio = (y1 - y0) / (x1 - x0)
    check(float(config["CORE_ASPECT_RATIO"]) == ASPECT_RATIO,
          f"outline setting CORE_ASPECT_RATIO is {config['CORE_ASPECT_RATIO']}")
    check(abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE, f"outline height over width is {ratio:.4f}")


def check_utilization(start, placed, size, kind, config):
    check(float(config["CORE_UTILIZATION"]) == UTILIZATION_PCT,
          f"utilization setting CORE_UTILIZATION is {config['CORE_UTILIZATION']}")
    for label, design in (("floorplan", start), ("placed", placed)):
        cx0, cy0, cx1, cy1 = core_box(design)
        core = (cx1 - cx0) * (cy1 - cy0) / design["units"] ** 2
        parts = area(design, size, kind)
        percent = 100.0 * sum(parts.values()) / core
        if label == "floorplan":
            check(abs(percent - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                  f"starting utilization (cells with scan flops, macros, taps) is {percent:.2f}%")
        else:
            print(f"info  placed utilization with repair buffers is {percent:.2f}%")


def check_keepouts(design, size, kind, pin_side, config):
    width = float(config["MACRO_PIN_KEEPOUT"]) * design["units"]
    missing = []
    macros = [n for n, (m, _, _) in design["components"].items() if kind.get(m) == "BLOCK"]
    for name in macros:
        master, _, orient = design["components"][name]
        x0, y0, x1, y1 = box_of(design, size, name)
        side = facing(pin_side[master], orient)
        edge = x1 if side == "east" else x0
        found = False
        for soft, (bx0, by0, bx1, by1) in design["blockages"]:
            near = bx0 == edge if side == "east" else bx1 == edge
            if soft and near and by0 <= y0 and by1 >= y1 and bx1 - bx0 >= width - 1:
                found = True
        if not found:
            missing.append(name)
    expected = 6 * int(config["N_ENGINES"]) + 8
    check(len(macros) == expected, f"{len(macros)} macros placed, {expected} expected")
    check(not missing, f"soft keep-outs in front of every macro pin edge ({len(missing)} missing)")


def check_macros(design, size, kind, pin_side, config):
    engines = defaultdict(list)
    staging = {}
    for name, (master, _, _) in design["components"].items():
        if kind.get(master) != "BLOCK":
            continue
        match = ENGINE_MACRO.match(name)
        if match:
            engines[int(match.group(1))].append(name)
        match = STAGING_MACRO.match(name)
        if match:
            staging[int(match.group(1))] = name
    wrong = []
    for engine, names in sorted(engines.items()):
        boxes = {name: box_of(design, size, name) for name in names}
        west = [n for n in names if "u_hist_a" in n or "u_table0" in n]
        east = [n for n in names if "u_hist_b" in n or "u_table1" in n]
        channel_west = max(boxes[n][2] for n in west)
        channel_east = min(boxes[n][0] for n in east)
        for name in west:
            master, _, orient = design["components"][name]
            if facing(pin_side[master], orient) != "east":
                wrong.append(name)
        for name in east:
            master, _, orient = design["components"][name]
            if facing(pin_side[master], orient) != "west":
                wrong.append(name)
        if channel_west >= channel_east:
            wrong.append(f"engine {engine} has no channel between its stacks")
    for lane, name in staging.items():
        master, _, orient = design["components"][name]
        if facing(pin_side[master], orient) != "east":
            wrong.append(name)
    check(len(engines) == int(config["N_ENGINES"]) and all(len(n) == 6 for n in engines.values()),
          f"{len(engines)} engine tiles of six macros each")
    check(len(staging) == 8, f"{len(staging)} staging buffers")
    check(not wrong, "history, table and staging pin edges face their logic" +
          (f" (wrong: {', '.join(wrong[:4])})" if wrong else ""))


def check_pins(design, size, kind):
    x0, y0, x1, y1 = design["die"][:4]
    wrong = []
    lanes = defaultdict(list)
    for name, (layer, x, y) in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if x <= x0 + 1000:
            side = "west"
        elif x >= x1 - 1000:
            side = "east"
        elif y <= y0 + 1000:
            side = "south"
        else:
            side = "north"
        expected = "west" if WEST.match(name) else "east" if EAST.match(name) else "south"
        if side != expected:
            wrong.append(f"{name} on the {side}")
        match = LANE_PIN.match(name)
        if match:
            lanes[int(match.group(2)) // LANE_WIDTH[match.group(1)]].append(y)
        if LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER):
            wrong.append(f"{name} on {layer}")
    unplaced = design["unplaced_pins"]
    check(not unplaced, "every signal pin placed" + (f" (unplaced: {', '.join(unplaced[:4])})" if unplaced else ""))
    check(not wrong, "pins on their sides and signal layers" + (f" (wrong: {', '.join(wrong[:4])})" if wrong else ""))
    ordered = all(min(lanes[lane]) > max(lanes[lane + 1]) for lane in range(7))
    check(len(lanes) == 8 and ordered, "lane pins grouped by lane, lane 0 at the top")
    macros = [box_of(design, size, n) for n, (m, _, _) in design["components"].items() if kind.get(m) == "BLOCK"]
    middle = (y0 + y1) / 2
    spine_low = max(b[3] for b in macros if b[3] < middle)
    spine_high = min(b[1] for b in macros if b[1] > middle)
    for clock in ("core_clk", "fch_clk"):
        y = design["pins"][clock][2]
        check(spine_low <= y <= spine_high, f"{clock} enters at the spine")
    y = design["pins"]["fch_clk"][2]
    check(max(lanes[4]) < y < min(lanes[3]), "fch_clk between lanes 3 and 4")


def check_lanes(design, size, kind):
    """Every named cell of a lane east of its staging buffer and level with it."""
    staging = {}
    for name in design["components"]:
        match = STAGING_MACRO.match(name)
        if match:
            staging[int(match.group(1))] = box_of(design, size, name)
    slack = 1.5 * design["units"]
    outside = []
    cells = 0
    for name, (master, location, _) in design["components"].items():
        match = LANE_CELL.match(name)
        if not match or kind.get(master) == "BLOCK":
            continue
        cells += 1
        x0, y0, x1, y1 = staging[int(match.group(1))]
        x, y = location
        if x < x1 or y < y0 - slack or y > y1 + slack:
            outside.append(name)
    check(cells > 0 and not outside, f"lane cells east of their staging buffers and level with them ({cells} cells" +
          (f", {len(outside)} outside, such as {outside[0]})" if outside else ")"))


def check_layers(design, config):
    low, high = config["MIN_ROUTING_LAYER"], config["MAX_ROUTING_LAYER"]
    check(high == TOP_SIGNAL_LAYER and LAYERS.index(low) <= LAYERS.index(high),
          f"signal routing layers {low} to {high}")
    above = {layer for layer in design["net_layers"] if layer in POWER_LAYERS}
    check(not above, "no signal wire on the power-only layers")
    check(POWER_LAYERS <= design["special_layers"], "power mesh on " + " and ".join(sorted(POWER_LAYERS)))


def check_chains(design, direction, chains, config):
    pattern = config["SCAN_SYNC_PATTERN"]
    net_of = {}
    driver = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            master = design["components"].get(inst, (None,))[0]
            if inst == "PIN" and design["port_direction"].get(pin) == "INPUT" \
                    or direction.get(master, {}).get(pin) == "OUTPUT":
                driver.setdefault(net, (inst, pin))

    def source(net):
        """The port that a clock net comes from, through buffers and clock gates."""
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst == "PIN":
                return pin
            if inst is None:
                return None
            master = design["components"][inst][0]
            inputs = [p for p, d in direction[master].items() if d == "INPUT" and (inst, p) in net_of]
            if master.startswith("ICG"):
                inputs = ["CLK"]
            if len(inputs) != 1:
                return None
            net = net_of[(inst, inputs[0])]
        return None

    def stage_in_cone(net, depth):
        inst = driver.get(net, ("PIN", None))[0]
        if inst == "PIN":
            return False
        if fnmatch.fnmatchcase(inst, pattern):
            return True
        master = design["components"][inst][0]
        if depth == 0 or re.match(r"^(SDF|DFF)", master):
            return False
        inputs = [p for p, d in direction[master].items() if d == "INPUT" and (inst, p) in net_of]
        return any(stage_in_cone(net_of[(inst, p)], depth - 1) for p in inputs)

    def first_stage(inst):
        return fnmatch.fnmatchcase(inst, pattern) and not stage_in_cone(net_of.get((inst, "D")), 3)

    def upstream(net):
        """The pin that drives a net, through buffers and inverters, and whether it arrives inverted."""
        inverted = False
        while net in driver:
            inst, pin = driver[net]
            if inst == "PIN" or not re.match(r"^(BUF|INV|CKINV|HB)", design["components"][inst][0]):
                return (inst, pin), inverted
            inverted ^= bool(re.match(r"^(INV|CKINV)", design["components"][inst][0]))
            net = net_of.get((inst, "A"))
        return None, inverted

    flops = {name for name, (master, _, _) in design["components"].items() if re.match(r"^SDF[HL]x", master)}
    every_flop = {name: master for name, (master, _, _) in design["components"].items() if re.match(r"^(DFF|SDF)", master)}
    domains = {name: source(net_of.get((name, "CLK"))) for name in flops}
    listed = [cell for chain in chains for cell in chain["cells"]]
    broken = []
    mixed = []
    ends = []
    for chain in chains:
        cells = chain["cells"]
        previous = ("PIN", chain["scan_in"])
        for cell in cells:
            if upstream(net_of.get((cell, "SI"))) != (previous, False):
                broken.append(f"{chain['index']}:{cell}")
                break
            previous = (cell, "QN")
        if upstream(net_of.get(("PIN", chain["scan_out"]))) != (previous, False):
            broken.append(f"{chain['index']}:scan_out")
        if len({domains.get(cell) for cell in cells} | {chain["clock"]}) != 1:
            mixed.append(chain["index"])
        if first_stage(cells[-1]):
            ends.append(chain["index"])
    chain_domains = {chain["clock"] for chain in chains}
    enable = net_of.get(("PIN", "scan_en"))
    direct = [pin for inst, pin in design["nets"].get(enable, []) if pin == "SE"]
    check(len(chains) == SCAN_CHAINS and int(config["SCAN_CHAINS"]) == SCAN_CHAINS,
          f"{len(chains)} scan chains")
    check(sorted(listed) == sorted(flops), f"every scan flop on exactly one chain ({len(listed)} of {len(flops)})")

    # only flops with an asynchronous set and reset, which have no scan twin, may stay off the chains
    off = sorted(name for name in every_flop if name not in set(listed))
    plain = [name for name in off if not every_flop[name].startswith("DFFASR")]
    check(not plain, f"every flop on a chain but the {len(off) - len(plain)} with asynchronous set and reset "
          f"({len(every_flop)} flops" + (f", {len(plain)} plain flops off the chains: {', '.join(plain[:6])})" if plain else ")"))
    check(not broken, "chains connected from scan_in through SI and QN to scan_out" +
          (f" (broken: {', '.join(broken[:4])})" if broken else ""))
    check(not mixed, "no chain mixes clocks" + (f" (mixed: {mixed})" if mixed else ""))
    check(chain_domains == set(domains.values()), f"every clock domain has a chain ({', '.join(sorted(chain_domains))})")
    firsts = sum(1 for name in flops if first_stage(name))
    check(not ends, f"no chain ends on a synchronizer's first stage ({firsts} first stages on the chains)")
    check(enable is not None and not direct, f"scan_en reaches the scan flops through buffers ({len(direct)} direct)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chains-only", action="store_true", help="only the scan chains, as on a changed layout")
    args = parser.parse_args()
    if not args.chains_only and not args.floorplan:
        parser.error("--floorplan is needed unless --chains-only is given")

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "fakeram_256x64.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
    size, direction, kind, pin_side = read_lefs(lefs)
    config = read_config(args.config)
    placed = read_def(args.placed)
    chains = json.load(open(args.chains))["chains"]
    if args.chains_only:
        check_chains(placed, direction, chains, config)
        if failures:
            print(f"check-chains: {len(failures)} failed")
            sys.exit(1)
        print("check-chains: all passed")
        return
    start = read_def(args.floorplan)

    check_outline(placed, config)
    check_utilization(start, placed, size, kind, config)
    check_keepouts(placed, size, kind, pin_side, config)
    check_macros(placed, size, kind, pin_side, config)
    check_pins(placed, size, kind)
    check_lanes(placed, size, kind)
    check_layers(placed, config)
    check_chains(placed, direction, chains, config)

    if failures:
        print(f"check-floorplan: {len(failures)} failed")
        sys.exit(1)
    print("check-floorplan: all passed")


if __name__ == "__main__":
    main()

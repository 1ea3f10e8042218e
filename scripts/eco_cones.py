#!/usr/bin/env python3
"""Functional patch between two synthesized netlists of the same design.

Registers and ports are matched by name. Every other net is matched by its
simulated function: each register output, macro output and input port gets
the same pseudo-random value in both netlists, in 65,536 patterns drawn at
eight densities of ones, and every gate is evaluated from its Liberty
function. A register whose next state differs is changed, and its new fan-in
cone is copied down to the nets that the old netlist already has. The patch
is only as good as the simulation, so the patched database must be proved
equal to the new RTL afterwards.
"""
import argparse
import fnmatch
import glob
import gzip
import hashlib
import re
import sys

import numpy as np

sys.setrecursionlimit(300000)

WIDTH = 65536
MASK = (1 << WIDTH) - 1
DENSITIES = [0.5, 0.5, 0.25, 0.75, 0.05, 0.95, 0.01, 0.99]
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
INVERTER = "INVx2_ASAP7_75t_L"


def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"out": {}})
                    pin = None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin and match.group(1) == "output":
                    cells[cell]["out"].setdefault(pin, None)
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin in cells[cell]["out"]:
                    cells[cell]["out"][pin] = match.group(1)
    return cells


def compile_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"v['\1']", text)
    return eval("lambda v: (" + text + ") & MASK", {"MASK": MASK})


SALT = ""


def leaf_value(name):
    seed = int.from_bytes(hashlib.sha256((SALT + name).encode()).digest()[:8], "little")
    rng = np.random.default_rng(seed)
    chunk = WIDTH // len(DENSITIES)
    ones = np.concatenate([rng.random(chunk) < density for density in DENSITIES])
    return int.from_bytes(np.packbits(ones, bitorder="little").tobytes(), "little")


def split_bits(connection):
    connection = connection.strip()
    if connection.startswith("{"):
        return [clean(bit) for bit in connection[1:-1].split(",")]
    return [connection]


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.values = {}
        self.functions = {}
        self.shapes = {}
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        for statement in text[text.index(";") + 1:].split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            match = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
            if match:
                if match.group(1) != "wire":
                    for name in match.group(5).split(","):
                        name = clean(name)
                        if match.group(2):
                            low, high = sorted((int(match.group(3)), int(match.group(4))))
                            for bit in range(low, high + 1):
                                self.ports[f"{name}[{bit}]"] = match.group(1)
                        else:
                            self.ports[name] = match.group(1)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"eco_cones: unparsed statement in {path}: {statement[:120]}")
            master, name = match.group(1), clean(match.group(2))
            pins = {pin.group(1): pin.group(2) for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), re.S)}
            if master not in cells:
                raise SystemExit(f"eco_cones: no Liberty cell {master}")
            self.instances[name] = (master, pins)
            for pin, connection in pins.items():
                if pin in cells[master]["out"]:
                    bits = split_bits(connection)
                    for position, net in enumerate(bits):
                        self.driver[net] = (name, pin, len(bits) - 1 - position)

    def outputs(self, master):
        return self.cells[master]["out"]

    def leaf_name(self, net):
        if net not in self.driver:
            return "port:" + net
        name, pin, bit = self.driver[net]
        return f"{name}/{pin}[{bit}]"

    def is_leaf(self, net):
        if net not in self.driver:
            return True
        return bool(SEQUENTIAL.match(self.instances[self.driver[net][0]][0]))

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top in ("1'b0", "1'h0"):
                self.values[top] = 0
            elif top in ("1'b1", "1'h1"):
                self.values[top] = MASK
            elif self.is_leaf(top):
                self.values[top] = leaf_value(self.leaf_name(top))
            else:
                name, pin, _ = self.driver[top]
                master, pins = self.instances[name]
                inputs = {p: clean(n) for p, n in pins.items() if p not in self.outputs(master)}
                missing = [n for n in inputs.values() if n not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                key = (master, pin)
                if key not in self.functions:
                    self.functions[key] = compile_function(self.outputs(master)[pin])
                self.values[top] = self.functions[key]({p: self.values[n] for p, n in inputs.items()})
            stack.pop()
        return self.values[net]

    def shape(self, net, table):
        """a key that is equal only for nets of equal structure, with commutative inputs sorted"""
        net = clean(net)
        if net in self.shapes:
            return self.shapes[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.shapes:
                stack.pop()
                continue
            if re.match(r"^\d+'[bh]", top):
                key = ("const", top)
            elif self.is_leaf(top):
                key = ("leaf", self.leaf_name(top))
            else:
                name, pin, _ = self.driver[top]
                master, pins = self.instances[name]
                inputs = [(p, clean(n)) for p, n in sorted(pins.items()) if p not in self.outputs(master)]
                missing = [n for _, n in inputs if n not in self.shapes]
                if missing:
                    stack.extend(missing)
                    continue
                if master.startswith(("BUF", "HB")):
                    self.shapes[top] = self.shapes[inputs[0][1]]
                    stack.pop()
                    continue
                keys = [(p, self.shapes[n]) for p, n in inputs]
                if re.match(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ|FA|HA)\d*x", master):
                    keys = tuple(sorted(k for _, k in keys))
                elif re.match(r"^(AO|OA)\w*\d", master):
                    groups = {}
                    for p, k in keys:
                        groups.setdefault(p[0], []).append(k)
                    keys = tuple(sorted(tuple(sorted(g)) for g in groups.values()))
                else:
                    keys = tuple(keys)
                key = ("gate", re.sub(r"x\d.*$", "", master), pin, keys)
            self.shapes[top] = table.setdefault(key, len(table))
            stack.pop()
        return self.shapes[net]

    def endpoints(self):
        points = {}
        for name, (master, pins) in self.instances.items():
            if SEQUENTIAL.match(master):
                for pin, connection in pins.items():
                    if pin not in self.outputs(master):
                        bits = split_bits(connection)
                        for position, net in enumerate(bits):
                            points[(name, pin, len(bits) - 1 - position)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port, 0)] = port
        return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="netlist that the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch, one edit a line")
    parser.add_argument("--report", required=True)
    parser.add_argument("--salt", default="", help="another draw of the patterns")
    parser.add_argument("--layout", required=True, help="netlist of the database, whose nets the patch may use")
    parser.add_argument("--splice", nargs="*", default=[],
                        help="new registers that retime an old register's output for all its loads")
    args = parser.parse_args()
    global SALT
    SALT = args.salt

    paths = [p for pattern in args.liberty for p in sorted(glob.glob(pattern))]
    cells = liberty_cells(paths)
    old = Netlist(args.old, cells)
    new = Netlist(args.new, cells)

    # a spliced register goes into the layout between an old register's output and that net's loads, so in
    # the comparison it stands as the inverter from D to QN, and the loads' cones are not copied
    spliced = {}
    for name, (master, pins) in list(new.instances.items()):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.splice):
            if not SEQUENTIAL.match(master) or set(pins) != {"CLK", "D", "QN"}:
                raise SystemExit(f"eco_cones: {name} ({master}) is not a register that can be spliced")
            spliced[name] = (master, pins)
    if args.splice and not spliced:
        raise SystemExit("eco_cones: no register matches the splice patterns")
    for name, (master, pins) in spliced.items():
        new.instances[name] = (INVERTER, {"A": pins["D"], "Y": pins["QN"]})
        new.driver[clean(pins["QN"])] = (name, "Y", 0)

    # each spliced register's source, an old register's output reached through inverters, buffers and
    # the spliced registers before it, its place in that chain, and whether an odd number of inverters stands
    # between it and the element before it
    def splice_source(name):
        depth = 0
        inverted = None
        flips = 0
        net = clean(spliced[name][1]["D"])
        while True:
            if net not in new.driver:
                raise SystemExit(f"eco_cones: spliced {name} is fed by no register")
            driver, pin, _ = new.driver[net]
            master, pins = new.instances[driver]
            if driver in spliced:
                inverted = flips % 2 == 1 if inverted is None else inverted
                depth += 1
                net = clean(pins["A"])
            elif SEQUENTIAL.match(master):
                inverted = flips % 2 == 1 if inverted is None else inverted
                return driver, pin, depth, inverted
            elif re.match(r"^(INV|BUF|HB)", master):
                flips += master.startswith("INV")
                net = clean(next(n for q, n in pins.items() if q not in new.outputs(master)))
            else:
                raise SystemExit(f"eco_cones: spliced {name} is fed through {driver} ({master})")

    chains = {}
    for name in spliced:
        source, pin, depth, inverted = splice_source(name)
        chains.setdefault((source, pin), []).append((depth, name, inverted))

    layout = Netlist(args.layout, cells)

    old.loads = {}
    for name, (master, pins) in old.instances.items():
        for pin, connection in pins.items():
            if pin not in old.outputs(master):
                for bit in split_bits(connection):
                    old.loads.setdefault(clean(bit), []).append((name, (master, pins)))

    # an old net serves only where the database still drives it and it still carries the same function,
    # since timing repair may have turned its polarity or put a buffer between it and its old driver
    def in_layout(net):
        if net not in old.driver:
            return net in layout.ports
        if net not in layout.driver:
            return False
        return layout.value(net) == old.value(net)

    # old nets by structure, drivers before buffers; a match of structure is exact, where one of
    # simulated function alone may not be
    table = {}
    by_shape = {}
    for net in list(old.driver) + [p for p, d in old.ports.items() if d == "input"]:
        if not in_layout(net):
            continue
        shape = old.shape(net, table)
        buffered = net in old.driver and old.instances[old.driver[net][0]][0].startswith(("BUF", "HB"))
        if shape not in by_shape or not buffered:
            by_shape.setdefault(shape, [])
            if buffered:
                by_shape[shape].append(net)
            else:
                by_shape[shape].insert(0, net)

    old_points = old.endpoints()
    new_points = new.endpoints()
    removed = sorted(p for p in old_points if p not in new_points)
    if removed:
        raise SystemExit(f"eco_cones: registers or pins removed, which the patch does not handle: {removed[:5]}")
    added_registers = sorted({p[0] for p in new_points if p not in old_points})

    # a net that reads a new register has no old match, however rarely the register shows in the patterns
    reads_added = {}

    def reads_new_register(net):
        stack = [clean(net)]
        while stack:
            top = stack[-1]
            if top in reads_added:
                stack.pop()
                continue
            if new.is_leaf(top):
                reads_added[top] = top in new.driver and new.driver[top][0] in added_registers
                stack.pop()
                continue
            master, pins = new.instances[new.driver[top][0]]
            inputs = [clean(n) for p, n in pins.items() if p not in new.outputs(master)]
            missing = [n for n in inputs if n not in reads_added]
            if missing:
                stack.extend(missing)
                continue
            reads_added[top] = any(reads_added[n] for n in inputs)
            stack.pop()
        return reads_added[clean(net)]

    changed = sorted(p for p, net in new_points.items()
                     if p in old_points and p[0] not in added_registers
                     and (new.value(clean(net)) != old.value(clean(old_points[p])) or reads_new_register(net)))

    # copy the new cones down to nets that the old netlist has
    cells_added = {}
    ahead_refs = {}

    # a net behind a spliced chain is the old net of the same function behind the chain's source, which the
    # splice delays in the layout, so that the new loads join that net's tree
    def splice_alias(net):
        passed = False
        top = net
        for _ in range(16):
            if top not in new.driver:
                return None
            driver, pin, _ = new.driver[top]
            master, pins = new.instances[driver]
            if driver in spliced:
                passed = True
                top = clean(pins["A"])
            elif passed and SEQUENTIAL.match(master):
                break
            elif re.match(r"^(INV|BUF|HB)", master):
                top = clean(next(n for q, n in pins.items() if q not in new.outputs(master)))
            else:
                return None
        else:
            return None
        value = new.value(net)
        frontier = [top]
        seen = set()
        for _ in range(8):
            following = []
            for candidate in frontier:
                if candidate in seen:
                    continue
                seen.add(candidate)
                if candidate in old.driver and in_layout(candidate) and old.value(candidate) == value:
                    name, pin, _ = old.driver[candidate]
                    return f"old:{candidate}:{name}/{pin}"
                for other, (master, pins) in old.loads.get(candidate, []):
                    if re.match(r"^(INV|BUF|HB)", master):
                        following.extend(clean(n) for q, n in pins.items() if q in old.outputs(master))
            frontier = following
        return None

    # a net ahead of a spliced chain, between the chain's source register and its first spliced register, holds
    # the source's value undelayed: the source is taken at its pin, which the splice leaves on the chain's feed,
    # and the gates between are copied, since the old nets of the same function now follow the chain
    upstream = set()
    for name in spliced:
        net = clean(spliced[name][1]["D"])
        while net in new.driver:
            driver, pin, _ = new.driver[net]
            master, pins = new.instances[driver]
            if driver in spliced:
                break
            upstream.add(net)
            if SEQUENTIAL.match(master):
                break
            net = clean(next(n for q, n in pins.items() if q not in new.outputs(master)))

    # the copy of a spliced register that no old net stands for is an inverter behind the old net of its
    # input's function, which the splice has put behind the chain's source, and so is all that it reads
    plain_refs = {}

    def reference(net, plain=False):
        net = clean(net)
        net_refs = plain_refs if plain else ahead_refs
        if net in net_refs:
            return net_refs[net]
        ahead = net in upstream and not plain
        if ahead and SEQUENTIAL.match(new.instances[new.driver[net][0]][0]):
            name, pin, bit = new.driver[net]
            net_refs[net] = f"old:-:{name}/{pin}"
            return net_refs[net]
        alias = splice_alias(net) if spliced and not ahead else None
        if alias:
            net_refs[net] = alias
            return alias
        shape = None if ahead else new.shape(net, table)
        if net in new.driver and new.driver[net][0] in added_registers:
            net_refs[net] = "new:eco_net" + net
            return net_refs[net]
        if shape is not None and shape in by_shape:
            match = by_shape[shape][0]
            if match in old.driver:
                name, pin, bit = old.driver[match]
                if len(split_bits(old.instances[name][1][pin])) > 1:
                    pin = f"{pin}[{bit}]"
                net_refs[net] = f"old:{match}:{name}/{pin}"
            else:
                net_refs[net] = f"port:{match}"
            return net_refs[net]
        if re.match(r"^\d+'[bh]", net):
            raise SystemExit(f"eco_cones: constant net {net} has no tie in the old netlist")
        # a register whose output net timing repair renamed or turned is taken at its pin
        if new.is_leaf(net) and net in new.driver and new.driver[net][0] in layout.instances:
            name, pin, bit = new.driver[net]
            if len(split_bits(new.instances[name][1][pin])) > 1:
                pin = f"{pin}[{bit}]"
            net_refs[net] = f"old:-:{name}/{pin}"
            return net_refs[net]
        if new.is_leaf(net):
            raise SystemExit(f"eco_cones: leaf {new.leaf_name(net)} not found in the old netlist")
        name, pin, _ = new.driver[net]
        net_refs[net] = "new:eco_net" + net
        if name not in cells_added:
            master, pins = new.instances[name]
            cells_added[name] = None
            connections = []
            for p, n in sorted(pins.items()):
                if p in new.outputs(master):
                    connections.append((p, "new:eco_net" + clean(n)))
                else:
                    connections.append((p, reference(n, plain or name in spliced)))
            cells_added[name] = (master, connections)
        return net_refs[net]

    registers = {p[0] for p in new_points if p[0] in new.instances}

    # a new register takes the clock net of a changed register of its unit, else of the register that feeds it
    def like_register(name):
        clock = clean(new.instances[name][1]["CLK"])
        same_clock = lambda r: clean(new.instances[r][1].get("CLK", "")) == clock
        found = [p[0] for p in changed if p[0].split(".")[0] == name.split(".")[0] and same_clock(p[0])]
        if found:
            return found[0]
        stack = [clean(new.instances[name][1]["D"])]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen or net not in new.driver:
                continue
            seen.add(net)
            driver = new.driver[net][0]
            if driver in registers and same_clock(driver):
                return like_register(driver) if driver in added_registers else driver
            if driver not in registers and not new.is_leaf(net):
                master, pins = new.instances[driver]
                stack.extend(clean(n) for q, n in pins.items() if q not in new.outputs(master))
        raise SystemExit(f"eco_cones: no register of the clock of {name} to take its clock net from")

    edits = []

    # a chain goes in from its end back to the source, each cell spliced at the source's pin: each register
    # with the inverter before it that synthesis gave it, so that it holds the value of the synthesized one,
    # and an inverter at the end where the chain turns the source's polarity
    for (source, pin), stages in sorted(chains.items()):
        stages.sort()
        if [depth for depth, _, _ in stages] != list(range(len(stages))):
            raise SystemExit(f"eco_cones: the registers spliced after {source} are not one chain")
        if sum(1 + inverted for _, _, inverted in stages) % 2:
            edits.append(("splice", f"splice_inverter_{len(edits)}", INVERTER, "-", f"{source}/{pin}"))
        for _, name, inverted in reversed(stages):
            edits.append(("splice", name, spliced[name][0], source, f"{source}/{pin}"))
            if inverted:
                edits.append(("splice", f"splice_inverter_{len(edits)}", INVERTER, "-", f"{source}/{pin}"))

    for name in added_registers:
        master, pins = new.instances[name]
        connections = []
        for p, n in sorted(pins.items()):
            if p == "CLK":
                continue
            connections.append((p, "new:eco_net" + clean(n) if p in new.outputs(master) else reference(n)))
        edits.append(("register", name, master, like_register(name), connections))
    for point in changed:
        edits.append(("reconnect", point[0], point[1], reference(new_points[point])))

    # the splices go first, so that a source pin that a new cell takes already stands on its chain's feed
    with open(args.out, "w") as out:
        for edit in edits:
            if edit[0] == "splice":
                out.write(" ".join(edit) + "\n")
        for name, entry in sorted(cells_added.items()):
            master, connections = entry
            out.write(f"cell eco_{name} {master} " + " ".join(f"{p}={r}" for p, r in connections) + "\n")
        for edit in edits:
            if edit[0] == "splice":
                continue
            elif edit[0] == "register":
                _, name, master, like, connections = edit
                out.write(f"register {name} {master} {like} " + " ".join(f"{p}={r}" for p, r in connections) + "\n")
            else:
                out.write(f"reconnect {edit[1]} {edit[2]} {edit[3]}\n")

    with open(args.report, "w") as report:
        report.write(f"endpoints {len(new_points)}\nchanged {len(changed)}\nregisters_added {len(added_registers)}\n"
                     f"cells_added {len(cells_added)}\nspliced {len(spliced)}\n")
        for name in sorted(spliced):
            report.write(f"splice {name}\n")
        for name in added_registers:
            report.write(f"register {name}\n")
        for point in changed:
            report.write(f"changed {point[0]} {point[1]}\n")
    print(f"eco_cones: {len(changed)} changed endpoints, {len(added_registers)} new registers, "
          f"{len(cells_added)} new gates, {len(spliced)} spliced registers")


if __name__ == "__main__":
    main()

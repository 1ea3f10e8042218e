#!/usr/bin/env python3
"""Write each chain's shift pattern, its expected scan output and its flops' final states as testbench includes."""
import argparse
import json
import random
import sys

CLOCKS = ("core_clk", "fch_clk", "mgmt_clk")
PORTS = 16
FLUSH_BITS = 64


def fail(message):
    sys.exit(f"scan_chains: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch")
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--flops", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    if len(chains) != PORTS:
        fail(f"{len(chains)} chains listed, the block has {PORTS} scan ports")

    by_index = {}
    for chain in chains:
        index = chain["index"]
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            fail(f"chain {index} is not on scan_in[{index}] and scan_out[{index}]")
        if chain["clock"] not in CLOCKS:
            fail(f"chain {index} is on an unknown clock {chain['clock']}")
        if not chain["cells"] or len(set(chain["cells"])) != len(chain["cells"]):
            fail(f"chain {index} is empty or lists a cell twice")
        by_index[index] = chain
    if sorted(by_index) != list(range(PORTS)):
        fail("chain indices are not 0 to 15")
    cells = [cell for chain in chains for cell in chain["cells"]]
    if len(set(cells)) != len(cells):
        fail("a cell is on two chains")

    # every chain sees at least FLUSH_BITS known bits at its output
    shifts = max(len(chain["cells"]) for chain in chains) + FLUSH_BITS - 1

    lines = [
        f"localparam int CHAINS = {PORTS};",
        f"localparam int SHIFTS = {shifts};",
    ]
    clock_of, length_of, pattern_of, expected_of, checked_of = [], [], [], [], []
    patterns = []
    for index in range(PORTS):
        chain = by_index[index]
        length = len(chain["cells"])

        # each SDFH stores its scan input inverted on QN, so an odd chain inverts
        inverts = chain["inverting"] and length % 2 == 1

        generator = random.Random(1000 + index)
        pattern = [generator.getrandbits(1) for _ in range(shifts)]
        patterns.append(pattern)
        expected = [0] * shifts
        checked = [0] * shifts
        for shift in range(length - 1, shifts):
            expected[shift] = pattern[shift - length + 1] ^ inverts
            checked[shift] = 1

        clock_of.append(str(CLOCKS.index(chain["clock"])))
        length_of.append(str(length))
        pattern_of.append(vector(pattern))
        expected_of.append(vector(expected))
        checked_of.append(vector(checked))

    lines.append(f"localparam int chain_clock [CHAINS] = '{{{', '.join(clock_of)}}};")
    lines.append(f"localparam int chain_length [CHAINS] = '{{{', '.join(length_of)}}};")
    for name, values in (("pattern", pattern_of), ("expected", expected_of), ("checked", checked_of)):
        lines.append(f"localparam logic [SHIFTS-1:0] {name} [CHAINS] = '{{")
        lines.append(",\n".join(f"  {value}" for value in values))
        lines.append("};")
    with open(args.patterns, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # after the last shift, flop i of a chain holds the bit shifted in i shifts earlier,
    # inverted once for itself and once for each flop ahead of it
    checks = ["task automatic check_flops(input int clock);"]
    for index in range(PORTS):
        chain = by_index[index]
        pattern = patterns[index]
        checks.append(f"  if (clock == {CLOCKS.index(chain['clock'])}) begin")
        for position, cell in enumerate(chain["cells"]):
            value = pattern[shifts - 1 - position] ^ ((position + 1) % 2 if chain["inverting"] else 0)
            checks.append(f"    if (dut.\\{cell} .QN !== 1'b{value}) flop_wrong({index}, {position});")
        checks.append("  end")
    checks.append("endtask")
    with open(args.flops, "w") as handle:
        handle.write("\n".join(checks) + "\n")
    print(f"scan chains: {PORTS} chains, {len(cells)} cells, {shifts} shifts a clock")


def vector(bits):
    value = sum(bit << position for position, bit in enumerate(bits))
    return f"{len(bits)}'h{value:x}"


if __name__ == "__main__":
    main()

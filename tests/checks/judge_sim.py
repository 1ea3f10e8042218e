#!/usr/bin/env python3
"""Pass a gate-level simulation of a faulty input only where it failed for that fault, by the
testbench's own summary lines, and not for a crash, a time-out or a fault elsewhere."""
import argparse
import re
import sys

SCAN_CHAINS = 16
CHAIN = re.compile(r"^scan: chain (\d+) on clock \d+, \d+ flops, (\d+) bits compared, (\d+) wrong, (\d+) flops wrong$")
XCHECK_SUMMARY = re.compile(r"^xcheck: \d+ samples of .*?(?: and of (\d+) macro clock pins)?, (\d+) unknown values$")
XCHECK_UNKNOWN = re.compile(r"^xcheck: ([\w.\[\]]+) is \S+ at \d+(\.\d)? ps$")


def judge_scan(lines, chain):
    chains = {}
    for line in lines:
        found = CHAIN.match(line)
        if found:
            chains[int(found.group(1))] = tuple(int(value) for value in found.group(2, 3, 4))
    problems = []
    if sorted(chains) != list(range(SCAN_CHAINS)):
        problems.append(f"summary lines for chains {sorted(chains)}, not 0 to {SCAN_CHAINS - 1}")
    if "SCAN FAIL" not in " ".join(lines):
        problems.append("no SCAN FAIL line")
    compared, wrong, flops = chains.get(chain, (0, 0, 0))
    if flops == 0:
        problems.append(f"chain {chain} has no flop out of place")
    others = [index for index, (compared, wrong, flops) in chains.items()
              if index != chain and (compared == 0 or wrong or flops)]
    if others:
        problems.append(f"chains {others} fail too")
    return problems, f"chain {chain} alone fails, {flops} flops out of place and {wrong} scan_out bits wrong"


def judge_xcheck(lines, outputs):
    summaries = [found for found in map(XCHECK_SUMMARY.match, lines) if found]
    summary = [int(found.group(2)) for found in summaries]
    pins = [int(found.group(1) or 0) for found in summaries]
    unknown = {found.group(1) for found in map(XCHECK_UNKNOWN.match, lines) if found}
    problems = []
    if len(summary) != 1 or summary[0] == 0:
        problems.append("no summary line with unknown values")
    if any("." in output for output in outputs) and not any(pins):
        problems.append("no macro clock pin sampled")
    if "XCHECK FAIL" not in lines:
        problems.append("no XCHECK FAIL line")
    if not unknown & set(outputs):
        problems.append(f"none of {', '.join(outputs)} reported unknown")
    return problems, f"{summary[0] if summary else 0} unknown values, on {', '.join(sorted(unknown))}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", choices=("scan", "xcheck"))
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="the simulator's exit status")
    parser.add_argument("--chain", type=int, help="the chain listed in reverse")
    parser.add_argument("--outputs", nargs="+", help="control outputs or macro clock pins that the fault leaves unknown")
    args = parser.parse_args()

    try:
        with open(args.log) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        sys.exit(f"judge_sim: cannot read {args.log}: {error}")
    if args.bench == "scan":
        if args.chain is None:
            sys.exit("judge_sim: scan needs --chain")
        problems, verdict = judge_scan(lines, args.chain)
    else:
        if not args.outputs:
            sys.exit("judge_sim: xcheck needs --outputs")
        problems, verdict = judge_xcheck(lines, args.outputs)
    if args.status == 0:
        problems.append("the simulation exited 0")

    if problems:
        print(f"judge_sim: the {args.bench} bench did not fail as its faulty input must: {'; '.join(problems)}")
        return 1
    print(f"judge_sim: the {args.bench} bench failed as it must, exit {args.status}, {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

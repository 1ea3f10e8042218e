#!/usr/bin/env python3
"""Line and branch coverage of the RTL over the top-level testbench runs and the engine and lane
unit tests, built with Verilator's line coverage and merged by source location."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import run_bench

ROOT = run_bench.ROOT
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style"]

# a branch is one arm of an if, a case or a ?: as Verilator marks it, under either of its two point
# types, and an if without an else still has its else arm. a line is a source line that some point
# spans, and it counts as hit when any point that spans it was hit. points of one source location
# are merged over instances, parameter sets, benches and runs.
ARMS = {"if", "else", "elsif", "case", "cond_then", "cond_else"}
BLOCKS = {"block"}

# the unit benches normally start from random register values, which can take a case to its
# default arm before the first reset. every coverage run starts from zeros instead, so that no
# arm is counted for a state that only the start gave.
ZERO_START = "+verilator+rand+reset+0"

# seconds of wall time for one run, far above the longest seen
RUN_LIMIT = 600


class CoverageError(Exception):
    pass


class Run:
    def __init__(self, bench, name, args, cwd, verdict):
        self.bench = bench
        self.name = name
        self.args = args
        self.cwd = cwd
        self.verdict = verdict


def lane_verdict(text):
    lines = [line.strip() for line in text.splitlines()]
    return "PASS" in lines and not any("ERROR" in line for line in lines)


def make_variable(folder, name):
    done = subprocess.run(["make", "-s", "--no-print-directory", "-C", folder, "--eval",
                           f"coverage-print-variable: ; @echo $({name})", "coverage-print-variable"],
                          capture_output=True, text=True)
    words = done.stdout.split()
    if done.returncode or not words:
        raise CoverageError(f"no {name} in {os.path.relpath(folder, ROOT)}/Makefile")
    return words


def verilate(top, sources, flags, obj, threads, log_path):
    command = ["verilator", "--binary", "--timing", "--coverage-line", "-j", str(threads),
               "--build-jobs", str(threads), "--top-module", top, "--Mdir", obj, "-o", "bench"]
    started = time.time()
    with open(log_path, "w") as log:
        done = subprocess.run(command + flags + sources, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode:
        raise CoverageError(f"{top} did not build, see {log_path}")
    print(f"built {top} in {time.time() - started:.0f} s")
    return os.path.join(obj, "bench")


def top_bench(names):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    macros = [os.path.join(ROOT, "sim", "macros", name + ".sv") for name in design.get("macros") or []]
    sources = (run_bench.expand(design["files"]) + macros + run_bench.expand(["sim/cells/*.sv"])
               + run_bench.expand(bench["files"]))
    flags = WARNINGS + ["-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                        "--timescale", bench.get("timescale", "1ns/1ps"), "--x-initial", "unique",
                        "--x-assign", "unique", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    flags += ["-I" + os.path.join(ROOT, folder) for folder in bench.get("inc") or []]
    entries = bench.get("plusargs") or []
    if names:
        entries = [next((entry for entry in entries if f"+test={name}" in entry.split()), f"+test={name}")
                   for name in names]
    runs = []
    for entry in entries:
        name = ",".join(word[1:] for word in entry.split())
        args = entry.split() + ["+verilator+seed+1", ZERO_START, f"+period_ns={period:g}"]
        runs.append(Run("top", name, args, ROOT, run_bench.verdict))
    return bench["top"], sources, flags, runs


def engine_bench():
    folder = os.path.join(ROOT, "tests", "engine")
    runs = []
    for entry in make_variable(folder, "RUNS"):
        name, _, args = entry.partition(":")
        runs.append(Run("engine", name, args.split(",") + [ZERO_START], ROOT, run_bench.verdict))
    flags = WARNINGS + ["--assert", "--x-initial", "unique"]
    return "engine_tb", make_variable(folder, "SOURCES"), flags, runs


def lane_bench():
    folder = os.path.join(ROOT, "tests", "lane")
    runs = []
    for test in make_variable(folder, "TESTS"):
        for seed in make_variable(folder, "SEEDS"):
            args = [f"+test={test}", f"+seed={seed}", ZERO_START, f"+verilator+seed+{seed}"]
            runs.append(Run("lane", f"{test}.{seed}", args, folder, lane_verdict))
    flags = WARNINGS + ["--x-initial", "unique"]
    return "lane_tb", make_variable(folder, "SOURCES"), flags, runs


def lane_status_bench():
    folder = os.path.join(ROOT, "tests", "lane")
    runs = [Run("lane_status", test, [f"+test={test}", ZERO_START], folder, lane_verdict)
            for test in make_variable(folder, "STATUS_TESTS")]
    flags = WARNINGS + ["--x-initial", "unique"]
    return "lane_status_tb", make_variable(folder, "STATUS_SOURCES"), flags, runs


def run_one(run, binary, folder):
    data = os.path.join(folder, f"{run.bench}.{run.name}.dat")
    log_path = os.path.join(folder, f"{run.bench}.{run.name}.log")
    if os.path.exists(data):
        os.remove(data)
    started = time.time()
    with open(log_path, "w") as log:
        try:
            done = subprocess.run([binary] + run.args + [f"+verilator+coverage+file+{data}"], cwd=run.cwd,
                                  stdout=log, stderr=subprocess.STDOUT, timeout=RUN_LIMIT)
            code = done.returncode
        except subprocess.TimeoutExpired:
            code = None
            print(f"{run.bench} {run.name} stopped after {RUN_LIMIT} s")
    with open(log_path, errors="replace") as log:
        good = code == 0 and run.verdict(log.read())
    if good and not os.path.isfile(data):
        good = False
        print(f"no coverage data from {run.bench} {run.name}")
    print(f"{'PASS' if good else 'FAIL'} {run.bench:6s} {run.name:28s} {time.time() - started:5.1f} s")
    return data if good else None


def parse_lines(span):
    lines = set()
    for part in span.split(","):
        first, _, last = part.partition("-")
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_points(path, rtl, points):
    with open(path, encoding="latin-1") as handle:
        text = handle.read().splitlines()
    if not text or not text[0].startswith("# SystemC::Coverage"):
        raise CoverageError(f"{path}: not a coverage data file")
    for number, line in enumerate(text[1:], 2):
        match = re.fullmatch(r"C '(.*)' (\d+)", line)
        if not match:
            raise CoverageError(f"{path}:{number}: unparsed line")
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if "\x02" in item)
        if not {"f", "l", "n", "t", "o"} <= fields.keys():
            raise CoverageError(f"{path}:{number}: point without file, line, column or kind")
        source = os.path.relpath(os.path.join(ROOT, fields["f"]), ROOT)
        if source not in rtl:
            continue
        kind = fields["o"]
        if kind not in ARMS | BLOCKS:
            raise CoverageError(f"{path}:{number}: unknown point kind {kind}")
        key = (source, int(fields["l"]), int(fields["n"]), fields["t"], kind)
        point = points.setdefault(key, {"count": 0, "lines": parse_lines(fields["S"]) if fields.get("S") else set()})
        point["count"] += int(match.group(2))


def read_exclusions(path, rtl):
    exclusions = []
    try:
        text = open(path).read().splitlines()
    except OSError as error:
        raise CoverageError(f"no exclusions file: {error}")
    for number, line in enumerate(text, 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split(None, 2)
        if len(words) < 3:
            raise CoverageError(f"{path}:{number}: needs a file, a line range or 'none', and a reason")
        source, span, reason = words
        if source not in rtl:
            raise CoverageError(f"{path}:{number}: {source} is not an RTL file of design.json")
        if span == "none":
            exclusions.append((source, None, reason))
            continue
        match = re.fullmatch(r"(\d+)(?:-(\d+))?", span)
        if not match:
            raise CoverageError(f"{path}:{number}: bad line range {span}")
        exclusions.append((source, (int(match.group(1)), int(match.group(2) or match.group(1))), reason))
    return exclusions


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def figure(hit, total):
    if not total:
        return f"{'none':>16s}"
    return f"{hit:5d}/{total:<5d}{percent(hit, total):5.1f}%"


def report(points, rtl, exclusions, threshold, runs):
    out = []
    problems = []

    excluded_points = {}
    for source, span, reason in exclusions:
        if span is None:
            continue
        keys = [key for key in points if key[0] == source and span[0] <= key[1] <= span[1]]
        if not keys:
            problems.append(f"exclusion {source} {span[0]}-{span[1]} matches no coverage point")
        excluded_points[(source, span)] = keys

    files = {}
    for source in rtl:
        files[source] = {"lines": {}, "arms": 0, "arms_hit": 0, "missed": []}
    for key, point in points.items():
        source, line, _, _, kind = key
        span = next((span for src, span, _ in exclusions if src == source and span and span[0] <= line <= span[1]), None)
        if span:
            continue
        entry = files[source]
        hit = point["count"] > 0
        if kind in ARMS:
            entry["arms"] += 1
            entry["arms_hit"] += hit
        for number in point["lines"]:
            entry["lines"][number] = entry["lines"].get(number, False) or hit
        if not hit:
            entry["missed"].append((line, kind))

    empty = {source for source, span, _ in exclusions if span is None}
    benches = list(dict.fromkeys(run.bench for run in runs))
    out.append(f"RTL coverage over {len(runs)} runs: "
               + ", ".join(f"{sum(run.bench == bench for run in runs)} {bench}" for bench in benches))
    out.append("")
    out.append(f"{'file':30s} {'lines':>16s} {'branches':>16s}")
    total_lines = total_lines_hit = total_arms = total_arms_hit = 0
    for source in rtl:
        entry = files[source]
        lines_hit = sum(entry["lines"].values())
        lines = len(entry["lines"])
        counted = lines or entry["arms"]
        if source in empty:
            if counted:
                problems.append(f"{source} is listed as having no coverage points but has {counted}")
            out.append(f"{source:30s} {'no points':>16s} {'no points':>16s}")
            continue
        if not counted:
            problems.append(f"{source}: no coverage result")
            out.append(f"{source:30s} {'missing':>16s} {'missing':>16s}")
            continue
        out.append(f"{source:30s} {figure(lines_hit, lines)} {figure(entry['arms_hit'], entry['arms'])}")
        total_lines += lines
        total_lines_hit += lines_hit
        total_arms += entry["arms"]
        total_arms_hit += entry["arms_hit"]
    line_rate = percent(total_lines_hit, total_lines)
    arm_rate = percent(total_arms_hit, total_arms)
    out.append(f"{'total':30s} {figure(total_lines_hit, total_lines)} {figure(total_arms_hit, total_arms)}")

    out.append("")
    out.append("Excluded:")
    for source, span, reason in exclusions:
        if span is None:
            out.append(f"  {source}, whole file: {reason}")
        else:
            keys = excluded_points.get((source, span), [])
            hit = sum(points[key]["count"] > 0 for key in keys)
            out.append(f"  {source} lines {span[0]}-{span[1]}, {len(keys)} points ({hit} hit): {reason}")
    if not exclusions:
        out.append("  nothing")

    out.append("")
    out.append("Not hit:")
    missed = [(source, line, kind) for source in rtl for line, kind in sorted(files[source]["missed"])]
    for source, line, kind in missed:
        out.append(f"  {source}:{line} {kind}")
    if not missed:
        out.append("  nothing")

    if line_rate < threshold:
        problems.append(f"line coverage {line_rate:.1f}% is under {threshold:g}%")
    if arm_rate < threshold:
        problems.append(f"branch coverage {arm_rate:.1f}% is under {threshold:g}%")
    out.append("")
    for problem in problems:
        out.append(f"ERROR {problem}")
    out.append(f"coverage {'FAIL' if problems else 'PASS'}: lines {line_rate:.1f}%, branches {arm_rate:.1f}%,"
               f" threshold {threshold:g}%")
    return "\n".join(out), not problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "coverage"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--threshold", type=float, default=90.0, help="percent of lines and of branches")
    parser.add_argument("--exclusions", default=os.path.join(ROOT, "tests", "coverage", "exclusions.txt"))
    parser.add_argument("--runs", nargs="+", help="top-level runs to take (NAME for +test=NAME); all by default")
    parser.add_argument("--top-only", action="store_true", help="leave the unit tests out")
    parser.add_argument("--no-build", action="store_true", help="run the benches built last time")
    args = parser.parse_args()

    started = time.time()
    args.build = os.path.abspath(args.build)
    data_folder = os.path.join(args.build, "data")
    os.makedirs(data_folder, exist_ok=True)

    try:
        listed = subprocess.run([sys.executable, "scripts/design_files.py"], cwd=ROOT, capture_output=True, text=True)
        rtl = listed.stdout.split()
        if listed.returncode or not rtl:
            raise CoverageError("scripts/design_files.py listed no RTL")
        exclusions = read_exclusions(args.exclusions, rtl)
        benches = [top_bench(args.runs)]
        if not args.top_only:
            benches += [engine_bench(), lane_bench(), lane_status_bench()]

        jobs = []
        for top, sources, flags, runs in benches:
            obj = os.path.join(args.build, top)
            if args.no_build:
                binary = os.path.join(obj, "bench")
                if not os.path.isfile(binary):
                    raise CoverageError(f"{top} has not been built in {obj}")
            else:
                binary = verilate(top, sources, flags, obj, args.threads, os.path.join(args.build, f"{top}.build.log"))
            jobs += [(run, binary) for run in runs]
        with ThreadPoolExecutor(args.threads) as pool:
            results = list(pool.map(lambda job: run_one(job[0], job[1], data_folder), jobs))
        failed = [run for (run, _), data in zip(jobs, results) if data is None]
        if failed:
            raise CoverageError(f"{len(failed)} runs failed or left no coverage data: "
                                + " ".join(f"{run.bench}.{run.name}" for run in failed))

        points = {}
        for data in results:
            read_points(data, set(rtl), points)
        text, good = report(points, rtl, exclusions, args.threshold, [run for run, _ in jobs])
    except CoverageError as error:
        text, good = f"ERROR {error}\ncoverage FAIL", False

    text += f"\ntook {time.time() - started:.0f} s"
    with open(os.path.join(args.build, "report.txt"), "w") as handle:
        handle.write(text + "\n")
    print(text)
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())

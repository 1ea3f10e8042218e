#!/usr/bin/env python3
"""Build the top-level testbench once in Verilator and run every plusargs entry of design.json."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        files.extend(found if found else [os.path.join(ROOT, pattern)])
    return list(dict.fromkeys(files))


def verdict(text):
    lines = [line.strip() for line in text.splitlines()
             if line.strip() and not line.startswith("- ") and not line.startswith("FIGURE ")]
    if "BENCH FAIL" in text or not lines:
        return False
    return lines[-1] == "BENCH PASS"


# the bench cannot set parameters, so other engine counts run on a copy of the top with its default changed
def engine_copy(files, engines, folder):
    os.makedirs(folder, exist_ok=True)
    copied = []
    for path in files:
        if os.path.basename(path) == "vdc.sv":
            with open(path) as handle:
                text = handle.read()
            text, count = re.subn(r"parameter int N_ENGINES = \d+", f"parameter int N_ENGINES = {engines}", text)
            if count != 1:
                sys.exit(f"{path}: no single N_ENGINES default to change")
            path = os.path.join(folder, "vdc.sv")
            with open(path, "w") as handle:
                handle.write(text)
        copied.append(path)
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="tests to run (NAME for +test=NAME); every plusargs entry of design.json by default")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "bench"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--extra", action="append", default=[], help="another plusarg for every run")
    parser.add_argument("--engines", type=int, help="build a copy of the RTL with this N_ENGINES default")
    parser.add_argument("--design", default="design.json", help="the design file, from the project's root")
    parser.add_argument("--rtl", help="a folder whose files stand in for the design's RTL files of the same names")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if every run fails")
    args = parser.parse_args()

    with open(os.path.join(ROOT, args.design)) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    macros = [os.path.join(ROOT, "sim", "macros", name + ".sv") for name in design.get("macros") or []]
    rtl = expand(design["files"])
    if args.rtl:
        rtl = [os.path.join(ROOT, args.rtl, os.path.basename(path))
               if os.path.isfile(os.path.join(ROOT, args.rtl, os.path.basename(path))) else path for path in rtl]
    if args.engines:
        rtl = engine_copy(rtl, args.engines, os.path.join(args.build, "rtl"))
    sources = rtl + macros + expand(["sim/cells/*.sv"]) + expand(bench["files"])
    obj = os.path.join(args.build, "obj")
    os.makedirs(args.build, exist_ok=True)

    if not args.no_build:
        started = time.time()
        command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                   "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
                   "--build-jobs", str(args.threads), "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", "--top-module", bench["top"], "--Mdir", obj, "-o", "bench"]
        command += ["-I" + os.path.join(ROOT, folder) for folder in bench.get("inc") or []]
        with open(os.path.join(args.build, "build.log"), "w") as log:
            done = subprocess.run(command + sources, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
        if done.returncode:
            print(f"build failed, see {args.build}/build.log")
            return 1
        print(f"built in {time.time() - started:.0f} s")

    runs = [entry for entry in bench.get("plusargs") or [""]]
    if args.runs:
        runs = [next((entry for entry in runs if f"+test={name}" in entry.split()), f"+test={name}") for name in args.runs]
    passed = failed = 0
    total = 0.0
    for entry in runs:
        words = entry.split() + args.extra + [f"+period_ns={period:g}"]
        name = ",".join(word[1:] for word in entry.split()) or "default"
        log_path = os.path.join(args.build, f"run.{name}.log")
        started = time.time()
        with open(log_path, "w") as log:
            done = subprocess.run([os.path.join(obj, "bench"), "+verilator+seed+1"] + words, cwd=ROOT,
                                  stdout=log, stderr=subprocess.STDOUT)
        seconds = time.time() - started
        total += seconds
        with open(log_path) as log:
            text = log.read()
        good = done.returncode == 0 and verdict(text)
        figures = " ".join(line[7:] for line in text.splitlines() if line.startswith("FIGURE "))
        print(f"{'PASS' if good else 'FAIL'} {name:16s} {seconds:6.1f} s {figures}")
        if not good:
            errors = [line for line in text.splitlines() if line.startswith("ERROR")]
            for line in errors[:5]:
                print("    " + line)
        passed += good
        failed += not good
    print(f"runs took {total:.1f} s")
    print(f"{passed} passed, {failed} failed")
    if args.expect_fail:
        print("every run failed, as expected" if not passed else "a run passed where a failure was expected")
        return 1 if passed or not failed else 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Run a command and sample the resident memory of its whole process tree."""

import argparse
import os
import subprocess
import sys
import time


def tree_rss_kib(root):
    children = {}
    rss = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as handle:
                pages = int(handle.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
        rss[int(entry)] = pages * os.sysconf("SC_PAGE_SIZE") // 1024
    total = 0
    stack = [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--samples", required=True, help="CSV of seconds from the start and resident MiB")
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if args.command[:1] == ["--"]:
        args.command = args.command[1:]
    if not args.command:
        parser.error("no command")

    started = time.time()
    process = subprocess.Popen(args.command)
    peak = 0
    with open(args.samples, "w") as samples:
        samples.write("seconds,resident_mib\n")
        while process.poll() is None:
            mib = tree_rss_kib(process.pid) / 1024
            peak = max(peak, mib)
            samples.write(f"{time.time() - started:.0f},{mib:.0f}\n")
            samples.flush()
            time.sleep(args.interval)
    print(f"peak resident memory {peak:.0f} MiB over {time.time() - started:.0f} s, exit {process.returncode}",
          file=sys.stderr)
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write a stage's input stamp, and touch it only when the inputs' content changed.

make compares the stamp's date with the stage's results, so a stage runs again
when a script, a setting or an upstream result differs, not when a file was
merely rewritten.
"""
import argparse
import hashlib
import pathlib
import sys


def settings(config, sections):
    """Lines of the named '# heading' sections of a settings file."""
    taken = []
    found = set()
    current = None
    for line in pathlib.Path(config).read_text().splitlines():
        if line.startswith("# "):
            current = line[2:].strip()
            found.add(current)
        elif current in sections and line.strip():
            taken.append(line.strip())
    missing = set(sections) - found
    if missing:
        sys.exit(f"stamp: {config} has no section {', '.join(sorted(missing))}")
    return taken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--values", nargs="*", default=[])
    parser.add_argument("--config")
    parser.add_argument("--sections", nargs="*", default=[])
    args = parser.parse_args()

    digest = []
    for name in args.files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    digest += [f"value {value}" for value in args.values]
    if args.config:
        digest += [f"setting {line}" for line in settings(args.config, args.sections)]
    text = "\n".join(digest) + "\n"

    stamp = pathlib.Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's RTL and testbench."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
args = parser.parse_args()

path = pathlib.Path(args.copy) / "design.json"
design = json.loads(path.read_text())
moved = lambda entries, folders: [f"{args.copy}/{e}" if e.split("/")[0] in folders else e for e in entries]
design["files"] = moved(design["files"], {"rtl"})
design["bench"]["files"] = moved(design["bench"]["files"], {"tb"})
design["bench"]["inc"] = moved(design["bench"]["inc"], {"tb"})
path.write_text(json.dumps(design, indent=2) + "\n")

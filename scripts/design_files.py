#!/usr/bin/env python3
"""Print the RTL source list: design.json's files once it exists, else rtl/*.sv."""
import glob
import json
import pathlib

design = pathlib.Path("design.json")
patterns = json.loads(design.read_text())["files"] if design.is_file() else ["rtl/*.sv"]
files = []
for pattern in patterns:
    files += sorted(glob.glob(pattern)) or [pattern]
print(" ".join(files))

#!/usr/bin/env python3
"""Hold the share of SLVT cells in the final DEF to the specification's cap.

Cells are the placed standard cells, without macros, taps and fill.
"""
import argparse
import re
import sys

NOT_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def fail(message):
    sys.exit(f"check_slvt: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-share", type=float, required=True, help="percent")
    args = parser.parse_args()

    declared = None
    components = 0
    cells = 0
    slvt = 0
    macros = set()
    try:
        def_file = open(args.def_file)
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    with def_file:
        for number, line in enumerate(def_file, 1):
            if line.startswith("COMPONENTS"):
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if not found:
                    fail(f"{args.def_file}:{number}: unparsed line: {line.strip()}")
                declared = int(found.group(1))
            elif line.startswith("END COMPONENTS"):
                break
            elif declared is not None and line.lstrip().startswith("-"):
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if not found:
                    fail(f"{args.def_file}:{number}: unparsed line: {line.strip()}")
                components += 1
                master = found.group(1)
                vt = STANDARD_CELL.search(master)
                if not vt and "_ASAP7_" in master:
                    fail(f"{args.def_file}:{number}: {master} is of no known threshold voltage")
                if not vt:
                    macros.add(master)
                    continue
                if NOT_CELLS.match(master):
                    continue
                cells += 1
                slvt += vt.group(1) == "SL"
        else:
            fail(f"{args.def_file} has no COMPONENTS section" if declared is None
                 else f"{args.def_file} ends inside its COMPONENTS section")
    if components != declared:
        fail(f"{args.def_file} declares {declared} components and lists {components}")
    if not cells:
        fail(f"{args.def_file} has no standard cells")

    share = 100.0 * slvt / cells
    print(f"check_slvt: {slvt} SLVT of {cells} cells, {share:.2f}% against {args.max_share:g}% "
          f"(macros of {len(macros)} masters left out: {', '.join(sorted(macros)) or 'none'})")
    if share > args.max_share:
        print(f"check_slvt: the SLVT share is over {args.max_share:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

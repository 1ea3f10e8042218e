#!/usr/bin/env python3
"""Hold the share of SLVT cells in the final DEF to the specification's cap.

Cells are the placed standard cells, without macros, taps and fill.
"""
import argparse
import re
import sys

NOT_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max-share", type=float, required=True, help="percent")
    args = parser.parse_args()

    cells = 0
    slvt = 0
    in_components = False
    with open(args.def_file) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if not found:
                    continue
                master = found.group(1)
                if not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")) or NOT_CELLS.match(master):
                    continue
                cells += 1
                slvt += master.endswith("_ASAP7_75t_SL")
    if not cells:
        sys.exit(f"check_slvt: {args.def_file} has no standard cells")

    share = 100.0 * slvt / cells
    print(f"check_slvt: {slvt} SLVT of {cells} cells, {share:.2f}% against {args.max_share:g}%")
    return 0 if share <= args.max_share else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write the kit's RVT cell models once for each threshold flavour that the netlists use."""
import argparse
import pathlib
import re
import sys

FLAVOURS = ("L", "SL", "R")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    files = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        sys.exit(f"cell_models: no RVT models in {args.kit}")

    # every file repeats the same primitives, which may be defined only once
    primitives = {}
    modules = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+_ASAP7_75t_R)\b.*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    if not modules:
        sys.exit(f"cell_models: no cell modules in {args.kit}")

    parts = ["`timescale 1ns/10ps\n"]
    parts += [body + "\n" for body in primitives.values()]
    for flavour in FLAVOURS:
        for body in modules.values():
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body)
            parts.append("`celldefine\n" + renamed + "\n`endcelldefine\n")
    pathlib.Path(args.output).write_text("\n".join(parts))
    print(f"cell models: {len(modules)} cells in {len(FLAVOURS)} flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts in place of their LEF views."""
import argparse
import re
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    names.add(found.group(1))
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF paths go in whole, because the technology file's own paths count from the
    # DEF's folder and a DEF read from elsewhere would lose its vias with only a warning
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: {args.def_file} has no cell {args.top}")

    # the LEF abstracts of placed cells give way to the kit's layouts
    masters = lef_macros(args.lef[1:])
    used = {layout.cell(index).name for index in top.called_cells()}
    for name in used & masters:
        layout.cell(name).clear()

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
    for path in args.gds:
        layout.read(path, merge)
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    empty = sorted(name for name in used & masters if layout.cell(name).is_empty())
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = [name for name in empty if not (allowed and allowed.fullmatch(name))]
    if missing:
        sys.exit(f"gds_merge: no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

    # port shapes come out on the pin datatype alone; a copy on the drawn datatype makes
    # them metal for the rule deck, which reads drawn shapes only
    with open(args.tech) as tech_file:
        pin_layers = set(re.findall(r"\.PIN\s*:\s*(\d+)/(\d+)", tech_file.read()))
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (str(info.layer), str(info.datatype)) not in pin_layers:
            continue
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawn).insert(shape)
            copied += 1

    layout.write(args.out)
    print(f"gds_merge: {len(used & masters)} cell layouts, {len(empty)} empty ({', '.join(sorted(set(empty)))}), "
          f"{copied} pin shapes copied, written to {args.out}")


if __name__ == "__main__":
    main()

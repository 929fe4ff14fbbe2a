#!/usr/bin/env python3
# ======================================================================
# gds_merge.py   final DEF to GDS with the cells' layouts
# ======================================================================

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--black-box", action="append", default=[],
                        help="pattern of macros that ship no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # ------------------------------------------------------------------
    # DEF with the platform's layer map
    # ------------------------------------------------------------------

    # The technology's own LEF paths count from the DEF's folder, and a
    # missed LEF only warns and drops the vias, so every LEF is named
    # here by its full path.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, dbu {layout.dbu}")

    # ------------------------------------------------------------------
    # Cell layouts
    # ------------------------------------------------------------------

    # The LEF views of the cells are emptied and filled again from the
    # cell GDS, which the reader merges by cell name. Vias and the top
    # cell keep the shapes that the DEF gave them.
    macros = lef_macros(args.lef)
    emptied = 0
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name in macros:
            cell.clear()
            emptied += 1
    print(f"emptied {emptied} LEF views")

    for path in args.gds:
        layout.read(path)
        print(f"read {path}")

    # ------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------

    # Only the design's own tree is written, without the rest of the
    # cell libraries.
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(top.name).copy_tree(top)

    missing = []
    boxes = []
    for cell in output.each_cell():
        if not cell.is_empty():
            continue
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in args.black_box):
            boxes.append(cell.name)
        else:
            missing.append(cell.name)
    for name in sorted(boxes):
        print(f"black box {name}")
    if missing:
        for name in sorted(missing):
            print(f"error: cell {name} has no layout", file=sys.stderr)
        return 1

    output.write(args.out)
    instances = sum(1 for _ in output.top_cell().each_inst())
    print(f"wrote {args.out}: {output.cells()} cells, {instances} instances in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ======================================================================
# eco_design.py   design description of an ECO revision's sources
# ======================================================================

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--src", required=True)
    parser.add_argument("--plusargs", help="JSON list that replaces the bench's plusargs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.base))

    # Every file of the base description moves to the patched copy, and
    # files that the patches add to rtl/ follow the base list.
    def moved(path):
        copy = os.path.join(args.src, path)
        if not os.path.isfile(copy):
            sys.exit(f"eco_design: {copy} is missing")
        return copy

    files = [moved(path) for path in design["files"]]
    added = sorted(name for name in os.listdir(os.path.join(args.src, "rtl"))
                   if name.endswith(".sv") and os.path.join("rtl", name) not in design["files"])
    files += [os.path.join(args.src, "rtl", name) for name in added]
    design["files"] = files

    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    if args.plusargs:
        bench["plusargs"] = json.load(open(args.plusargs))
    design["model"] = moved(design["model"])

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print(f"eco_design: {len(files)} RTL files, {len(added)} added by the patches")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# spare_table.py
# Table of spare group positions from a DEF
# ============================================================================

import argparse
import hashlib
import os
import re
import sys

PROJECT_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

COMPONENT = re.compile(r"^\s*-\s+(spare_(\d+)_(\d+)_(\S+))\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def project_path(path):
    full = os.path.abspath(path)
    if full.startswith(PROJECT_DIR + os.sep):
        return os.path.relpath(full, PROJECT_DIR)
    return full


def read_spares(def_file):
    digest = hashlib.sha256()
    units = None
    groups = {}
    cells = 0
    in_components = False
    with open(def_file, "rb") as stream:
        for raw in stream:
            digest.update(raw)
            line = raw.decode("ascii", "replace")
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components and "spare_" in line:
                match = COMPONENT.match(line)
                if not match:
                    continue
                _, column, row, member, _, x, y = match.groups()
                key = (int(column), int(row))
                group = groups.setdefault(key, {"cells": 0, "tie": None})
                group["cells"] += 1
                cells += 1
                if member == "tie":
                    group["tie"] = (int(x), int(y))
    if units is None:
        sys.exit(f"{def_file}: no UNITS DISTANCE MICRONS line")
    return groups, cells, units, digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Spare group positions of a routed DEF as a reStructuredText table")
    parser.add_argument("def_file")
    args = parser.parse_args()

    groups, cells, units, sha = read_spares(args.def_file)
    missing = [f"spare_{column}_{row}" for (column, row), group in groups.items() if group["tie"] is None]
    if not groups or missing:
        sys.exit(f"{args.def_file}: no spare groups, or groups without a tie cell: {' '.join(missing)}")

    # Table
    order = sorted(groups, key=lambda key: (key[1], key[0]))
    print(f"The {len(groups)} groups ({cells} cells) of {project_path(args.def_file)} "
          f"(SHA-256 {sha[:8]}) are listed below, as flow/spare_table.py writes them, "
          f"with x and y the origin of each group's tie cell in die coordinates.")
    print()
    rule = "======  ===  =========  =========  ====="
    print(rule)
    print("Column  Row  x (um)     y (um)     Cells")
    print(rule)
    for column, row in order:
        x, y = groups[(column, row)]["tie"]
        print(f"{column:<6}  {row:<3}  {x / units:<9.3f}  {y / units:<9.3f}  {groups[(column, row)]['cells']}")
    print(rule)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# eco1_layers.py
# GDS layers that differ between two layouts
# ============================================================================

"""Compares two GDS files layer by layer and prints, for every layer and
datatype of either file, the area of their difference (XOR) in um2 and
the number of polygons in it. The layers with a difference are the masks
that the change makes anew; the rest are reused. Exits 1 when a file can't
be read or holds no layer."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        if layout.top_cell() is None or layout.layers() == 0:
            sys.exit("eco1_layers: %s holds no layout" % path)
        layouts.append(layout)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    store = db.DeepShapeStore()
    changed = 0
    print("%-10s %14s %10s" % ("layer", "xor_um2", "polygons"))
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                top = layout.top_cell()
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        polygons = difference.count()
        area = difference.area() * layouts[0].dbu * layouts[0].dbu
        if polygons:
            changed += 1
        print("%-10s %14.4f %10d" % ("%d/%d" % (layer, datatype), area, polygons))
    print("layers with a difference: %d of %d" % (changed, len(keys)))


if __name__ == "__main__":
    main()

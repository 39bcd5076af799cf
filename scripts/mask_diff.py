#!/usr/bin/env python3
"""Layers on which two GDS files of one level differ."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS before the change")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--cell", required=True, help="top cell of both")
    parser.add_argument("--allowed", default="", help="layer/datatype pairs that may differ, such as '8/0 19/0'")
    parser.add_argument("--names", default="", help="NAME=LAYER/DATATYPE pairs for the report")
    args = parser.parse_args()

    names = {}
    for pair in args.names.split():
        name, _, number = pair.partition("=")
        names[number] = name
    allowed = set(args.allowed.split())

    layouts = []
    for path in (args.base, args.changed):
        print(f"mask diff: reading {path}", flush=True)
        layout = kdb.Layout()
        layout.read(path)
        if layout.cell(args.cell) is None:
            print(f"mask diff: FAIL no cell {args.cell} in {path}")
            return 1
        layouts.append(layout)

    numbers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            numbers.add((info.layer, info.datatype))

    store = kdb.DeepShapeStore()
    changed = []
    for layer, datatype in sorted(numbers):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(kdb.Region())
            else:
                regions.append(kdb.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = (regions[0] ^ regions[1]).count()
        number = f"{layer}/{datatype}"
        label = f"{names.get(number, 'layer')} {number}"
        print(f"mask diff: {label}: {'differs' if difference else 'same'}", flush=True)
        if difference:
            changed.append(number)

    outside = [number for number in changed if number not in allowed]
    print(f"mask diff: {len(changed)} of {len(numbers)} layers differ: "
          + (" ".join(f"{names.get(n, 'layer')} {n}" for n in changed) or "none"))
    if allowed and outside:
        print("mask diff: FAIL layers outside the allowed set differ: " + " ".join(outside))
        return 1
    if allowed and not changed:
        print("mask diff: FAIL the two layouts are the same")
        return 1
    print("mask diff: PASS" if allowed else "mask diff: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())

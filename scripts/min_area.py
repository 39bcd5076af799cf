#!/usr/bin/env python3
"""Minimum metal area check"""

import sys

import klayout.db as db

# Drawing layers and minimum areas of the kit's metal rules M1.d to M5.d
LIMITS = [("Metal1", 8, 0.09), ("Metal2", 10, 0.144), ("Metal3", 30, 0.144),
          ("Metal4", 50, 0.144), ("Metal5", 67, 0.144)]


def main():
    if len(sys.argv) != 2:
        print("min-area: FAIL give one GDS file")
        print("0 passed, 1 failed")
        return 1
    path = sys.argv[1]
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"min-area: FAIL cannot read {path}: {error}")
        print("0 passed, 1 failed")
        return 1
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"min-area: FAIL {path} has {len(tops)} top cells")
        print("0 passed, 1 failed")
        return 1
    top = tops[0]
    dbu = layout.dbu
    print(f"min-area: {top.name} from {path}, merged over the whole hierarchy")

    # Merge each metal flat and list the polygons under its minimum
    passed = failed = 0
    for name, number, limit in LIMITS:
        index = layout.find_layer(number, 0)
        if index is None:
            print(f"FAIL {name}: no layer {number}/0 in the layout")
            failed += 1
            continue
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        small = region.with_area(0, round(limit / dbu / dbu), False)
        count = small.count()
        if count:
            print(f"FAIL {name}: {count} of {region.count()} polygons under {limit} um2")
            for polygon in list(small.each())[:5]:
                box = polygon.bbox()
                print(f"  {polygon.area() * dbu * dbu:.4f} um2 at "
                      f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
            failed += 1
        else:
            print(f"PASS {name}: {region.count()} polygons, none under {limit} um2")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

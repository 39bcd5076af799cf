#!/usr/bin/env python3
"""Add the fill that lives in one level's GDS alone.

Run with a Python that has the klayout module. The shapes are written flat
into the level's own top cell, on the fill datatype, and the file is written
in place.

- Activ fill (--activ): 4.5 x 4.5 um squares on a 5 um pitch, 0.5 um apart
  (the kit asks 0.42 um), wherever a square
  lies inside the outline shrunk by 1.5 um and 1.5 um clear of every cell,
  memory and partition that the top cell places (a cell of fill shapes alone,
  as the database's metal fill is streamed, is not counted). The kit's rules ask 1.1 um
  from contacts and gate poly, 0.42 um from Activ, 1.0 um from an n-well and
  1.5 um from a p-well block, all of which lie inside those boxes, and a
  shape between 1.0 and 5.0 um wide. No fill is drawn over a cell. Gate poly
  is above the kit's minimum without fill, so none is drawn.
- TopMetal2 fill (--topmetal2-lanes OFFSET PITCH): 10 x 10 um squares on a
  13.05 um pitch across (10 x 5 um where a band is too low), kept 3.5 um
  from lanes of the top's TopMetal2 straps,
  whose centres lie at OFFSET + k * PITCH from the cell's bottom edge and are
  --strap-width wide, and 1 um inside the outline. The kit asks 3.0 um from
  other TopMetal2 and a width of 5.0 um or more.

Every coordinate is on the kit's 5 nm grid.

usage: gds_fill.py GDS --cell NAME [--activ] [--topmetal2-lanes OFFSET PITCH]
"""
import argparse
import sys

import klayout.db as kdb

ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
TOPMETAL2_FILL = (134, 22)
TOPMETAL2 = (134, 0)
GRID = 5  # nm
FILL_DATATYPE = 22


def snap(value_nm):
    return int(round(value_nm / GRID)) * GRID


def boxes_inside(region, x0, y0, x1, y1, width, height, pitch_x, pitch_y, dbu, rows=None):
    """Squares on a grid from (x0, y0), kept where they lie inside region."""
    w = snap(width / dbu)
    h = snap(height / dbu)
    px = snap(pitch_x / dbu)
    py = snap(pitch_y / dbu)
    candidates = kdb.Region()
    ys = rows if rows is not None else range(snap(y0 / dbu), snap(y1 / dbu) - h + 1, py)
    for y in ys:
        for x in range(snap(x0 / dbu), snap(x1 / dbu) - w + 1, px):
            candidates.insert(kdb.Box(x, y, x + w, y + h))
    return candidates.inside(region)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--activ", action="store_true")
    parser.add_argument("--topmetal2-lanes", nargs=2, type=float, metavar=("OFFSET", "PITCH"))
    parser.add_argument("--strap-width", type=float, default=6.0)
    args = parser.parse_args()
    if not args.activ and not args.topmetal2_lanes:
        sys.exit("gds_fill: nothing to fill; give --activ or --topmetal2-lanes")

    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.cell)
    if cell is None:
        sys.exit(f"gds_fill: no cell {args.cell} in {args.gds}")
    dbu = layout.dbu
    if abs(dbu - 0.001) > 1e-9:
        sys.exit(f"gds_fill: database unit {dbu}, expected 0.001 um")
    outline = cell.bbox()
    for layer in (ACTIV_FILL, TOPMETAL2_FILL):
        index = layout.find_layer(*layer)
        if index is not None and not cell.shapes(index).is_empty():
            sys.exit(f"gds_fill: {args.gds} already holds fill on {layer[0]}/{layer[1]}")
    x0, y0, x1, y1 = (outline.left * dbu, outline.bottom * dbu, outline.right * dbu, outline.top * dbu)
    added = {}

    if args.activ:
        keepout = 1.5
        free = kdb.Region(outline.enlarged(-snap(keepout / dbu), -snap(keepout / dbu)))
        taken = kdb.Region()
        instances = 0
        fill_only = {}
        for inst in cell.each_inst():
            # The stream of the database's metal fill is a cell of fill
            # shapes alone over the whole outline; it is no cell to keep
            # clear of.
            index = inst.cell_index
            if index not in fill_only:
                child = layout.cell(index)
                fill_only[index] = all(
                    child.bbox_per_layer(li).empty() for li in layout.layer_indexes()
                    if layout.get_info(li).datatype != FILL_DATATYPE)
            if fill_only[index]:
                continue
            taken.insert(inst.bbox().enlarged(snap(keepout / dbu), snap(keepout / dbu)))
            instances += 1
        activ = layout.find_layer(*ACTIV)
        if activ is not None:
            taken += kdb.Region(cell.begin_shapes_rec(activ)).sized(snap(keepout / dbu))
        free -= taken.merged()
        squares = boxes_inside(free, x0 + keepout, y0 + keepout, x1, y1, 4.5, 4.5, 5.0, 5.0, dbu)
        cell.shapes(layout.layer(*ACTIV_FILL)).insert(squares)
        added["Activ"] = (squares.count(), squares.area() * dbu * dbu, instances)

    if args.topmetal2_lanes:
        offset, pitch = args.topmetal2_lanes
        half = args.strap_width / 2.0 + 3.5
        edge = 1.0
        size = 10.0
        free = kdb.Region(outline.enlarged(-snap(edge / dbu), -snap(edge / dbu)))
        lanes = kdb.Region()
        k = 0
        while True:
            centre = y0 + offset + k * pitch
            if centre - half > y1:
                break
            lanes.insert(kdb.Box(outline.left, snap((centre - half) / dbu), outline.right, snap((centre + half) / dbu)))
            k += 1
        top2 = layout.find_layer(*TOPMETAL2)
        if top2 is not None:
            lanes += kdb.Region(cell.begin_shapes_rec(top2)).sized(snap(3.5 / dbu))
        free -= lanes
        # One row of squares in the middle of each band between two lanes,
        # and 5 um tall shapes in a band too low for squares
        squares = kdb.Region()
        for band in free.merged().each():
            box = band.bbox()
            for height in (size, 5.0):
                if box.height() >= snap(height / dbu):
                    row = box.bottom + snap((box.height() - snap(height / dbu)) / 2)
                    squares += boxes_inside(free, x0 + edge, y0, x1, y1, size, height, size + 3.05, 0, dbu,
                                            rows=[row])
                    break
        cell.shapes(layout.layer(*TOPMETAL2_FILL)).insert(squares)
        added["TopMetal2"] = (squares.count(), squares.area() * dbu * dbu, k)

    for name, (count, area, extra) in added.items():
        print(f"gds_fill: {args.cell} {name}: {count} shapes, {area:.0f} um2, "
              f"{100.0 * area / (outline.area() * dbu * dbu):.1f} % of the outline")
        if count == 0:
            sys.exit(f"gds_fill: no {name} fill could be placed in {args.cell}")
    layout.write(args.gds)
    print(f"gds_fill: wrote {args.gds}")


if __name__ == "__main__":
    main()

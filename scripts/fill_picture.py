#!/usr/bin/env python3
"""Picture of a window of a filled GDS"""

import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="the window in um")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--show", required=True, help="the layers drawn, as 'LAYER/DATATYPE ...'; the rest stay hidden")
    parser.add_argument("--size", type=int, default=1200, help="width of the picture in pixels")
    args = parser.parse_args()

    shown_layers = {tuple(int(part) for part in name.split("/")) for name in args.show.split()}
    view = klay.LayoutView()
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    top = layout.cell(args.cell)
    if top is None:
        print(f"fill picture: FAIL {args.gds} has no cell {args.cell}")
        return 1
    view.select_cell(top.cell_index(), 0)
    view.load_layer_props(args.layers)
    drawn = 0
    for layer in view.each_layer():
        shown = (layer.source_layer, layer.source_datatype) in shown_layers
        layer.visible = shown
        drawn += shown
    if drawn == 0:
        print("fill picture: FAIL no layer of the list is in the layer properties")
        return 1
    view.max_hier()
    x1, y1, x2, y2 = args.window
    view.zoom_box(kdb.DBox(x1, y1, x2, y2))
    height = int(args.size * (y2 - y1) / (x2 - x1))
    view.save_image(args.png, args.size, height)
    print(f"fill picture: wrote {args.png}, {x2 - x1:.0f} x {y2 - y1:.0f} um of {args.cell}, {drawn} layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())

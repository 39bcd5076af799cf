#!/usr/bin/env python3
"""Write the metal fill rules that one level's flow uses.

The platform's fill rules are read at run time and a copy is written into the
build folder, with the shapes, spacings and layers changed as below. The copy
is generated: it is never committed.

- Metal1 to Metal5: 5 x 5 um shapes, or 3, 2 or 1 um where 5 do not fit,
  1.0 um apart and 0.45 um from other metal. The kit's rules ask at least
  1.0 um width, at most 5.0 um, 0.42 um between fill shapes and 0.42 um to
  other metal. In empty area that gives 69 % of the layer; over a level it
  adds 13 to 36 points, which keeps every metal between the kit's global
  minimum of 35 % and maximum of 60 %. Shapes of 4 and 2 um, 1.6 um apart,
  left Metal2 and Metal3 of the partition under 35 %.
- TopMetal1 and TopMetal2: 10 x 5 um shapes (at least 5 um wide), 3.05 um
  apart (at least 3.0) and 3.5 um from other metal (at least 3.0).
- Every shape stays 1 um inside the outline, so that fill of two abutting
  cells never comes closer than 2 um.
- A partition has no TopMetal2 fill here: the top's straps cross it on that
  layer, and its TopMetal2 fill is drawn with lanes under those straps.

usage: fill_rules.py PLATFORM_FILL_JSON OUT_JSON [--drop LAYER ...]
"""
import argparse
import json
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOPS = ["TopMetal1", "TopMetal2"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("platform")
    parser.add_argument("out")
    parser.add_argument("--drop", nargs="*", default=[], help="layers to leave unfilled")
    args = parser.parse_args()
    with open(args.platform) as handle:
        rules = json.load(handle)
    layers = rules.get("layers")
    if not isinstance(layers, dict):
        sys.exit(f"fill_rules: no layers in {args.platform}")
    for name in METALS + TOPS:
        if name not in layers or "non-opc" not in layers[name]:
            sys.exit(f"fill_rules: {args.platform} has no fill rule for {name}")
    for name in args.drop:
        if name not in layers:
            sys.exit(f"fill_rules: no layer {name} to drop")
        del layers[name]
    for name, layer in layers.items():
        rule = layer["non-opc"]
        layer["space_to_outline"] = 1.0
        if name in METALS:
            rule["width"] = [5.0, 3.0, 2.0, 1.0]
            rule["height"] = [5.0, 3.0, 2.0, 1.0]
            rule["space_to_fill"] = 1.0
            rule["space_to_non_fill"] = 0.45
        elif name in TOPS:
            rule["width"] = [10.0]
            rule["height"] = [5.0]
            rule["space_to_fill"] = 3.05
            rule["space_to_non_fill"] = 3.5
        else:
            sys.exit(f"fill_rules: unexpected layer {name} in {args.platform}")
        if rule.get("datatype") != 22:
            sys.exit(f"fill_rules: {name} fill is not on datatype 22")
    with open(args.out, "w") as handle:
        json.dump(rules, handle, indent=2)
        handle.write("\n")
    print(f"fill_rules: wrote {args.out} for {', '.join(layers)}")


if __name__ == "__main__":
    main()

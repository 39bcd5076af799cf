#!/usr/bin/env python3
# Pin orders from the final layouts

import argparse
import re
import sys
from pathlib import Path

EDGE_ORDER = ("west", "east", "north", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
SUPPLY_USES = ("POWER", "GROUND")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
SLOT_PORT = re.compile(r"^(mac|bw|rx)([0-3])_(.*)$")


class PinOrderError(Exception):
    pass


def fail(message):
    raise PinOrderError(message)


def shown_path(path):
    parts = Path(path).parts
    if "flow" in parts:
        start = len(parts) - 1 - parts[::-1].index("flow")
        return "/".join(parts[start:])
    return Path(path).name


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def orient_box(box, orient):
    # Turn the shape's corners the way DEF places a pin of this orientation
    turns = {
        "N": lambda x, y: (x, y),
        "W": lambda x, y: (-y, x),
        "S": lambda x, y: (-x, -y),
        "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y),
        "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        fail(f"unknown orientation {orient}")
    x1, y1, x2, y2 = box
    points = [turns[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_pin(statement, where):
    words = tokens_of(statement)
    if len(words) < 2 or words[0] != "-":
        fail(f"{where}: cannot read the pin statement '{statement.strip()[:60]}'")
    pin = {"name": words[1], "direction": None, "use": "SIGNAL", "special": False, "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            index += 1
            continue
        key = words[index + 1] if index + 1 < len(words) else ""
        if key == "DIRECTION":
            pin["direction"] = words[index + 2]
            index += 3
        elif key == "USE":
            pin["use"] = words[index + 2]
            index += 3
        elif key == "SPECIAL":
            pin["special"] = True
            index += 2
        elif key == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            index += 2
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[index + 2]
            at = words.index("(", index)
            x1, y1 = int(words[at + 1]), int(words[at + 2])
            x2, y2 = int(words[at + 5]), int(words[at + 6])
            port["shapes"].append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            index = at + 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
            port["place"] = (x, y, orient)
            index += 7
        else:
            index += 2
    return pin


def read_def(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no such DEF {path}")
    design = None
    units = None
    die = None
    pins_text = []
    expected = None
    state = "head"
    with path.open() as lines:
        for line in lines:
            stripped = line.strip()
            if state == "head":
                words = tokens_of(stripped)
                if stripped.startswith("DESIGN "):
                    design = words[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(words[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    die = (min(xs), min(ys), max(xs), max(ys))
                elif re.match(r"^PINS\s+\d+\s*;", stripped):
                    expected = int(stripped.split()[1])
                    state = "pins"
            elif state == "pins":
                if stripped.startswith("END PINS"):
                    state = "done"
                    break
                pins_text.append(line)
    if design is None or units is None or die is None:
        fail(f"{path}: no DESIGN, UNITS or DIEAREA statement")
    if state == "head":
        fail(f"{path}: no PINS section")
    if state == "pins":
        fail(f"{path}: the PINS section has no END PINS")
    statements = [text for text in "".join(pins_text).split(";") if text.strip()]
    pins = [parse_pin(text, path) for text in statements]
    if len(pins) != expected:
        fail(f"{path}: PINS says {expected} pins, the section holds {len(pins)}")
    return {"path": path, "design": design, "units": units, "die": die, "pins": pins}


def place_pins(layout):
    die_lx, die_ly, die_ux, die_uy = layout["die"]
    units = layout["units"]
    edges = {edge: [] for edge in EDGE_ORDER}
    supplies = []
    for pin in layout["pins"]:
        name = pin["name"]
        if pin["use"] in SUPPLY_USES:
            supplies.append(supply_of(pin, layout))
            continue
        if len(pin["ports"]) != 1:
            fail(f"{layout['path']}: pin {name} has {len(pin['ports'])} ports, so it has no single place on an edge")
        port = pin["ports"][0]
        if port["place"] is None or not port["shapes"]:
            fail(f"{layout['path']}: pin {name} is not placed")
        x, y, orient = port["place"]
        boxes = [orient_box(box, orient) for _, box in port["shapes"]]
        lx = min(box[0] for box in boxes) + x
        ly = min(box[1] for box in boxes) + y
        ux = max(box[2] for box in boxes) + x
        uy = max(box[3] for box in boxes) + y
        touched = [edge for edge, hit in (("west", lx <= die_lx), ("east", ux >= die_ux),
                                          ("south", ly <= die_ly), ("north", uy >= die_uy)) if hit]
        if len(touched) != 1:
            where = "no die edge" if not touched else "the " + " and ".join(touched) + " edges"
            fail(f"{layout['path']}: pin {name} at ({(lx + ux) / 2 / units:.3f}, {(ly + uy) / 2 / units:.3f}) um "
                 f"touches {where}, so it cannot be placed on an edge")
        edge = touched[0]
        along = (ly + uy) / 2 if edge in ("west", "east") else (lx + ux) / 2
        layers = []
        for layer, _ in port["shapes"]:
            if layer not in layers:
                layers.append(layer)
        edges[edge].append({
            "name": name,
            "direction": DIRECTIONS.get(pin["direction"], "-"),
            "layer": "/".join(layers),
            "at": along / units,
        })
    for edge in EDGE_ORDER:
        edges[edge].sort(key=lambda entry: (entry["at"], entry["name"]))
    return edges, supplies


def supply_of(pin, layout):
    units = layout["units"]
    shapes = []
    layers = []
    for port in pin["ports"]:
        x, y, orient = port["place"] if port["place"] else (0, 0, "N")
        for layer, box in port["shapes"]:
            lx, ly, ux, uy = orient_box(box, orient)
            shapes.append((lx + x, ly + y, ux + x, uy + y))
            if layer not in layers:
                layers.append(layer)
    upright = sum(1 for box in shapes if box[3] - box[1] > box[2] - box[0])
    vertical = upright * 2 > len(shapes)
    widths = sorted({(box[2] - box[0]) if vertical else (box[3] - box[1]) for box in shapes})
    centres = sorted((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2 for box in shapes)
    steps = {round(after - before) for before, after in zip(centres, centres[1:])}
    return {
        "name": pin["name"],
        "use": pin["use"].lower(),
        "layer": "/".join(layers),
        "count": len(shapes),
        "run": "vertical, at x" if vertical else "horizontal, at y",
        "width": "/".join(um(width / units) for width in widths),
        "pitch": um(steps.pop() / units) if len(steps) == 1 else "-",
        "first": um(centres[0] / units) if centres else "-",
        "last": um(centres[-1] / units) if centres else "-",
    }


def um(value):
    text = f"{value:.2f}"
    if abs(float(text) - value) > 1e-6:
        text = f"{value:.3f}"
    return text


def group_rows(pins):
    # Find runs of one bus in index order at a constant pitch
    runs = []
    for pin in pins:
        match = BUS_BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (None, None)
        last = runs[-1] if runs else None
        if (last and base is not None and last["base"] == base and last["direction"] == pin["direction"]):
            step = bit - last["bits"][-1]
            pitch = pin["at"] - last["pins"][-1]["at"]
            same_step = last["step"] is None or step == last["step"]
            same_pitch = last["pitch"] is None or abs(pitch - last["pitch"]) < 1e-6
            if abs(step) == 1 and same_step and same_pitch:
                last["pins"].append(pin)
                last["bits"].append(bit)
                last["step"] = step
                last["pitch"] = pitch
                continue
        runs.append({"base": base, "direction": pin["direction"], "pins": [pin],
                     "bits": [bit], "step": None, "pitch": None})

    # Keep a bus on one row only when all its bits on the edge form one run
    bus_runs = {}
    for run in runs:
        if run["base"] is not None:
            bus_runs[run["base"]] = bus_runs.get(run["base"], 0) + 1
    rows = []
    for run in runs:
        whole = run["base"] is not None and bus_runs[run["base"]] == 1 and len(run["pins"]) > 1
        if whole:
            layers = []
            for pin in run["pins"]:
                for layer in pin["layer"].split("/"):
                    if layer not in layers:
                        layers.append(layer)
            rows.append([run["base"], f"{run['bits'][0]} to {run['bits'][-1]}", run["direction"],
                         ", ".join(layers), um(run["pins"][0]["at"]), um(run["pins"][-1]["at"]),
                         um(abs(run["pitch"]))])
        else:
            for pin in run["pins"]:
                rows.append([pin["name"], "", pin["direction"], pin["layer"], um(pin["at"]), "", ""])
    return rows


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + [[f"``{row[0]}``"] + row[1:] for row in rows]:
        for column, cell in enumerate(row):
            bullet = "   * -" if column == 0 else "     -"
            lines.append(f"{bullet} {cell}" if cell else bullet)
    lines.append("")
    return lines


def edge_table(level, edge, pins):
    axis = "y" if edge in ("west", "east") else "x"
    order = "south to north" if axis == "y" else "west to east"
    header = ["Pin", "Bits", "Direction", "Layer", f"First {axis} (um)", f"Last {axis} (um)", "Pitch (um)"]
    return table(f"``{level}`` {edge} edge, {len(pins)} pins, {order}", header, group_rows(pins))


def supply_table(level, supplies):
    header = ["Pin", "Use", "Layer", "Stripes", "Run", "Width (um)", "Pitch (um)", "First centre (um)",
              "Last centre (um)"]
    rows = [[supply["name"], supply["use"], supply["layer"], str(supply["count"]), supply["run"],
             supply["width"], supply["pitch"], supply["first"], supply["last"]] for supply in supplies]
    return table(f"``{level}`` supply pins", header, rows)


def slot_offsets(partition_edges, top_edges):
    # Match each port's die pins on the west and east edges to the partition's
    inside = {pin["name"]: pin for edge in ("west", "east") for pin in partition_edges[edge]}
    offsets = {}
    for edge in ("west", "east"):
        for pin in top_edges[edge]:
            match = SLOT_PORT.match(pin["name"])
            if not match:
                continue
            prefix, port, rest = match.groups()
            name = f"{prefix}_{rest}"
            if name not in inside:
                fail(f"die pin {pin['name']} has no partition pin {name}")
            if inside[name]["layer"] != pin["layer"]:
                fail(f"die pin {pin['name']} is on {pin['layer']}, its partition pin {name} on {inside[name]['layer']}")
            offsets.setdefault(int(port), []).append(pin["at"] - inside[name]["at"])
    rows = []
    previous = None
    for port in sorted(offsets):
        values = offsets[port]
        spread = max(values) - min(values)
        if spread > 1e-6:
            fail(f"the die pins of port {port} are not level with the partition's pins "
                 f"(offsets {um(min(values))} to {um(max(values))} um)")
        pitch = um(previous - values[0]) if previous is not None else ""
        rows.append([f"u_port{port}", str(len(values)), um(values[0]), pitch])
        previous = values[0]
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write the pin orders of the final layouts as reStructuredText.")
    parser.add_argument("--partition", required=True, help="final DEF of wbm_port")
    parser.add_argument("--top", required=True, help="final DEF of cedar_wbm")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    # Read both layouts
    partition = read_def(arguments.partition)
    top = read_def(arguments.top)
    partition_edges, partition_supplies = place_pins(partition)
    top_edges, top_supplies = place_pins(top)
    for layout, edges in ((partition, partition_edges), (top, top_edges)):
        counts = ", ".join(f"{edge} {len(edges[edge])}" for edge in EDGE_ORDER)
        print(f"pin_order: {layout['design']} from {layout['path']}: {counts}")
    if partition_edges["north"] or partition_edges["south"]:
        fail(f"{partition['path']}: the partition has pins on its north or south edge")
    slots = slot_offsets(partition_edges, top_edges)
    for port, count, offset, _ in slots:
        print(f"pin_order: {port} pins at partition y + {offset} um ({count} die pins)")

    # Write the tables
    sources = f"{shown_path(partition['path'])} and {shown_path(top['path'])}"
    lines = [
        f".. Generated by scripts/pin_order.py (make pin-order) from {sources} in the build folder.",
        "   Do not edit: make handoff fails when this file differs from the layouts.",
        "",
        "Pin orders",
        "----------",
        "",
        "Positions are pin centres in um from the lower-left corner of the level's die.",
        "West and east pins are listed from south to north, north and south pins from",
        "west to east. A bus takes one row when all its bits on an edge stand in index",
        "order at one pitch, and otherwise one row per bit. Bus pins alternate between",
        "two layers, and the layer named first is that of the bus's first bit.",
        "",
        f"Partition ``{partition['design']}``",
        "~" * (len(partition["design"]) + 14),
        "",
        f"The partition has {sum(len(pins) for pins in partition_edges.values())} signal pins, "
        f"{len(partition_edges['west'])} on the west edge and {len(partition_edges['east'])} on the east edge.",
        "",
    ]
    for edge in ("west", "east"):
        lines += edge_table(partition["design"], edge, partition_edges[edge])
    lines += supply_table(partition["design"], partition_supplies)
    lines += [
        f"Top ``{top['design']}``",
        "~" * (len(top["design"]) + 8),
        "",
        f"The top has {sum(len(pins) for pins in top_edges.values())} signal pins: "
        + ", ".join(f"{len(top_edges[edge])} {edge}" for edge in EDGE_ORDER) + ".",
        "Each die pin of a port on the west and east edges stands level with its",
        "partition pin, on the same layer, at the slot's offset below.",
        "",
    ]
    lines += table("Slot offsets", ["Slot", "Die pins", "Offset y (um)", "Pitch to the slot above (um)"], slots)
    for edge in EDGE_ORDER:
        lines += edge_table(top["design"], edge, top_edges[edge])
    lines += supply_table(top["design"], top_supplies)

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"pin_order: wrote {output}")


if __name__ == "__main__":
    try:
        main()
    except PinOrderError as error:
        print(f"pin_order: FAIL {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"pin_order: FAIL {error}", file=sys.stderr)
        sys.exit(1)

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
PARTITION_PORT = re.compile(r"^(mac|bw|rx)_(.*)$")
SLOT_NAME = re.compile(r"^u_port(\d+)$")
READ_RETURN = "u_read_return"
STAGE_REGISTER = re.compile(r"^u_read_return\.(\w+)\.(\w+)\\\[(\d+)\\\]\$_[A-Z0-9_]*DFF[A-Z0-9_]*_$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
BOX = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
TOLERANCE = 1e-6

TURNS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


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
    # Turn the shape's corners the way DEF places a pin or cell of this orientation
    if orient not in TURNS:
        fail(f"unknown orientation {orient}")
    x1, y1, x2, y2 = box
    points = [TURNS[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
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
    try:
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
    except (IndexError, ValueError):
        fail(f"{where}: cannot read the pin statement of {pin['name']}")
    return pin


def parse_component(statement, where, block):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        fail(f"{where}: cannot read the component statement '{statement.strip()[:60]}'")
    name, master = words[1], words[2]
    if master != block and not name.startswith(READ_RETURN + "."):
        return None
    match = PLACEMENT.search(statement)
    place = (int(match.group(2)), int(match.group(3)), match.group(4)) if match else None
    return {"name": name, "master": master, "place": place}


def parse_tracks(line, where):
    match = re.match(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);", line)
    if not match:
        fail(f"{where}: cannot read the tracks statement '{line[:60]}'")
    axis, start, count, step, layers = match.groups()
    return [(layer, axis, int(start), int(count), int(step)) for layer in layers.split()]


def read_def(path, block=None):
    # Read the header, tracks and pins, and with a block also regions, groups and components
    path = Path(path)
    if not path.is_file():
        fail(f"no such DEF {path}")
    layout = {"path": path, "design": None, "units": None, "die": None, "tracks": {},
              "regions": {}, "groups": {}, "components": [], "pins": []}
    sections = {"PINS": [], "REGIONS": [], "GROUPS": []}
    counts = {}
    section = None
    pending = ""
    with path.open() as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if not words:
                    continue
                head = words[0]
                if head == "DESIGN":
                    layout["design"] = words[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in tokens_of(stripped) if re.fullmatch(r"-?\d+", word)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif head == "TRACKS":
                    for layer, axis, start, count, step in parse_tracks(stripped, path):
                        layout["tracks"].setdefault((layer, axis), []).append((start, count, step))
                elif head in ("PINS", "REGIONS", "GROUPS", "COMPONENTS") and len(words) >= 2:
                    if head == "COMPONENTS" and block is None:
                        section = "SKIP COMPONENTS"
                    elif head in ("REGIONS", "GROUPS") and block is None:
                        section = "SKIP " + head
                    else:
                        section = head
                    counts[head] = int(words[1])
                elif head == "END" and len(words) > 1 and words[1] == "DESIGN":
                    break
                continue
            if stripped.startswith("END "):
                name = section.split()[-1]
                if stripped.split()[1] == name:
                    if pending.strip():
                        fail(f"{path}: the {name} section ends inside a statement")
                    section = None
                    if name == "PINS" and block is None:
                        break
                    continue
            if section.startswith("SKIP"):
                continue
            if section == "COMPONENTS":
                pending += line
                if ";" in line:
                    component = parse_component(pending, path, block)
                    if component:
                        layout["components"].append(component)
                    pending = ""
                continue
            sections[section].append(line)
    if section is not None:
        fail(f"{path}: the {section.split()[-1]} section has no END statement")
    if layout["design"] is None or layout["units"] is None or layout["die"] is None:
        fail(f"{path}: no DESIGN, UNITS or DIEAREA statement")
    if "PINS" not in counts:
        fail(f"{path}: no PINS section")

    # Split the sections into statements
    statements = [text for text in "".join(sections["PINS"]).split(";") if text.strip()]
    layout["pins"] = [parse_pin(text, path) for text in statements]
    if len(layout["pins"]) != counts["PINS"]:
        fail(f"{path}: PINS says {counts['PINS']} pins, the section holds {len(layout['pins'])}")
    for text in (text for text in "".join(sections["REGIONS"]).split(";") if text.strip()):
        words = text.split()
        boxes = [tuple(int(value) for value in box) for box in BOX.findall(text)]
        if len(words) < 2 or words[0] != "-" or not boxes:
            fail(f"{path}: cannot read the region statement '{text.strip()[:60]}'")
        layout["regions"][words[1]] = boxes
    for text in (text for text in "".join(sections["GROUPS"]).split(";") if text.strip()):
        words = text.split()
        if len(words) < 2 or words[0] != "-":
            fail(f"{path}: cannot read the group statement '{text.strip()[:60]}'")
        members = []
        region = None
        index = 2
        while index < len(words):
            if words[index] == "+":
                if index + 2 < len(words) and words[index + 1] == "REGION":
                    region = words[index + 2]
                index += 3
                continue
            members.append(words[index])
            index += 1
        layout["groups"][words[1]] = {"members": set(members), "region": region}
    if block is not None and len(layout["regions"]) != counts.get("REGIONS", 0):
        fail(f"{path}: REGIONS says {counts.get('REGIONS', 0)} regions, the section holds {len(layout['regions'])}")
    if block is not None and len(layout["groups"]) != counts.get("GROUPS", 0):
        fail(f"{path}: GROUPS says {counts.get('GROUPS', 0)} groups, the section holds {len(layout['groups'])}")
    return layout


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
            "edge": edge,
            "direction": DIRECTIONS.get(pin["direction"], "-"),
            "layer": "/".join(layers),
            "along": along,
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
    if not shapes:
        fail(f"{layout['path']}: supply pin {pin['name']} has no shapes")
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
        "first": um(centres[0] / units),
        "last": um(centres[-1] / units),
    }


def um(value):
    text = f"{value:.2f}"
    if abs(float(text) - value) > TOLERANCE:
        text = f"{value:.3f}"
    return text


def layers_of(pins):
    layers = []
    for pin in pins:
        for layer in pin["layer"].split("/"):
            if layer not in layers:
                layers.append(layer)
    return ", ".join(layers)


def bus_runs(pins, pitch=None):
    # Find runs of one bus in index order at a constant pitch, and at the given pitch if any
    runs = []
    for pin in pins:
        match = BUS_BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (None, None)
        last = runs[-1] if runs else None
        if last and base is not None and last["base"] == base and last["direction"] == pin["direction"] \
                and last["kind"] == pin.get("kind"):
            step = bit - last["bits"][-1]
            gap = pin["at"] - last["pins"][-1]["at"]
            same_step = last["step"] is None or step == last["step"]
            same_pitch = last["pitch"] is None or abs(gap - last["pitch"]) < TOLERANCE
            on_pitch = pitch is None or abs(abs(gap) - pitch) < TOLERANCE
            if abs(step) == 1 and same_step and same_pitch and on_pitch:
                last["pins"].append(pin)
                last["bits"].append(bit)
                last["step"] = step
                last["pitch"] = gap
                continue
        runs.append({"base": base, "direction": pin["direction"], "kind": pin.get("kind"), "pins": [pin],
                     "bits": [bit], "step": None, "pitch": None})

    # Keep a bus on one row only when all its bits on the edge form one run
    per_bus = {}
    for run in runs:
        if run["base"] is not None:
            per_bus[run["base"]] = per_bus.get(run["base"], 0) + 1
    grouped = []
    for run in runs:
        if run["base"] is not None and per_bus[run["base"]] == 1 and len(run["pins"]) > 1:
            grouped.append(run)
        else:
            for pin in run["pins"]:
                grouped.append({"base": None, "direction": pin["direction"], "pins": [pin], "bits": [None],
                                "pitch": None})
    return grouped


def group_rows(pins):
    rows = []
    for run in bus_runs(pins):
        if run["base"] is not None:
            rows.append([f"``{run['base']}``", f"{run['bits'][0]} to {run['bits'][-1]}", run["direction"],
                         layers_of(run["pins"]), um(run["pins"][0]["at"]), um(run["pins"][-1]["at"]),
                         um(abs(run["pitch"]))])
        else:
            pin = run["pins"][0]
            rows.append([f"``{pin['name']}``", "", pin["direction"], pin["layer"], um(pin["at"]), "", ""])
    return rows


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            bullet = "   * -" if column == 0 else "     -"
            lines.append(f"{bullet} {cell}" if cell else bullet)
    lines.append("")
    return lines


def edge_table(title, edge, pins):
    axis = "y" if edge in ("west", "east") else "x"
    header = ["Pin", "Bits", "Direction", "Layer", f"First {axis} (um)", f"Last {axis} (um)", "Pitch (um)"]
    return table(title, header, group_rows(pins))


def supply_table(level, supplies):
    header = ["Pin", "Use", "Layer", "Stripes", "Run", "Width (um)", "Pitch (um)", "First centre (um)",
              "Last centre (um)"]
    rows = [[f"``{supply['name']}``", supply["use"], supply["layer"], str(supply["count"]), supply["run"],
             supply["width"], supply["pitch"], supply["first"], supply["last"]] for supply in supplies]
    return table(f"``{level}`` supply pins", header, rows)


def edge_rule(layout, edge, pins):
    # Hold an edge to two alternating layers at one pitch, every pin on a track
    where = f"{layout['path']}: {edge} edge"
    if len(pins) < 2:
        fail(f"{where} holds {len(pins)} pins, too few for a pin pitch")
    gaps = {round(after["along"] - before["along"]) for before, after in zip(pins, pins[1:])}
    if len(gaps) != 1:
        fail(f"{where}: the pins stand at {len(gaps)} different pitches "
             f"({', '.join(um(gap / layout['units']) for gap in sorted(gaps)[:4])} um)")
    layers = sorted({pin["layer"] for pin in pins})
    if len(layers) != 2:
        fail(f"{where}: the pins use {len(layers)} layers ({', '.join(layers)}), not two")
    for before, after in zip(pins, pins[1:]):
        if before["layer"] == after["layer"]:
            fail(f"{where}: {before['name']} and {after['name']} are neighbours on {after['layer']}")
    steps = set()
    for pin in pins:
        step = track_step(layout, pin)
        steps.add(step)
    if len(steps) != 1:
        fail(f"{where}: the layers' tracks have different steps")
    pitch = gaps.pop()
    step = steps.pop()
    if pitch % step:
        fail(f"{where}: the pin pitch {um(pitch / layout['units'])} um is not a whole number of tracks")
    return {"pitch": pitch / layout["units"], "tracks": pitch // step, "step": step / layout["units"],
            "layers": [pins[0]["layer"], pins[1]["layer"]]}


def track_step(layout, pin):
    # Find the track of the pin's layer under its centre, or fail
    axis = "Y" if pin["edge"] in ("west", "east") else "X"
    grids = layout["tracks"].get((pin["layer"], axis))
    if not grids:
        fail(f"{layout['path']}: no {axis} tracks on {pin['layer']} for pin {pin['name']}")
    for start, count, step in grids:
        offset = pin["along"] - start
        if offset >= 0 and offset % step == 0 and offset // step < count:
            return step
    fail(f"{layout['path']}: pin {pin['name']} at {um(pin['at'])} um is off the {pin['layer']} tracks")


def read_slots(top, partition):
    # Find the partition's instances and hold them to one column, pitch and orientation
    slots = []
    for component in top["components"]:
        if component["master"] != partition["design"]:
            continue
        match = SLOT_NAME.match(component["name"])
        if not match:
            fail(f"{top['path']}: instance {component['name']} of {partition['design']} is not named u_portN")
        if component["place"] is None:
            fail(f"{top['path']}: instance {component['name']} is not placed")
        x, y, orient = component["place"]
        slots.append({"name": component["name"], "port": int(match.group(1)), "x": x, "y": y, "orient": orient})
    if len(slots) < 2:
        fail(f"{top['path']}: {len(slots)} instances of {partition['design']} in COMPONENTS, too few for a slot pitch")
    slots.sort(key=lambda slot: -slot["y"])
    units = top["units"]
    orients = sorted({slot["orient"] for slot in slots})
    if len(orients) != 1:
        fail(f"the slots stand in {len(orients)} orientations ({', '.join(orients)}), so one abstract cannot serve them")
    columns = sorted({slot["x"] for slot in slots})
    if len(columns) != 1:
        fail(f"the slot origins stand at {len(columns)} different x ({', '.join(um(x / units) for x in columns)} um)")
    pitches = sorted({above["y"] - below["y"] for above, below in zip(slots, slots[1:])})
    if len(pitches) > 1:
        fail(f"the slot origins are not on one pitch ({', '.join(um(pitch / units) for pitch in pitches)} um)")
    height = partition["die"][3] - partition["die"][1]
    if pitches[0] < height:
        fail(f"the slot pitch {um(pitches[0] / units)} um is below the partition height {um(height / units)} um")
    for slot in slots:
        slot["box"] = slot_box(slot, partition)
    return slots, pitches[0]


def slot_box(slot, partition):
    box = orient_box(partition["die"], slot["orient"])
    return (slot["x"], slot["y"], slot["x"] + box[2] - box[0], slot["y"] + box[3] - box[1])


def to_die(point, slot, partition):
    box = orient_box(partition["die"], slot["orient"])
    x, y = TURNS[slot["orient"]](*point)
    return (slot["x"] + x - box[0], slot["y"] + y - box[1])


def match_slots(slots, partition, partition_edges, top, top_edges):
    # Pair each partition pin of a slot with its die pin, which must stand level with it
    units = top["units"]
    die_pins = {pin["name"]: pin for edge in EDGE_ORDER for pin in top_edges[edge]}
    used = set()
    tables = {}
    for slot in slots:
        for edge in ("west", "east"):
            entries = []
            for pin in reversed(partition_edges[edge]):
                entry = dict(pin)
                entry["die"] = None
                match = PARTITION_PORT.match(pin["name"])
                name = f"{match.group(1)}{slot['port']}_{match.group(2)}" if match else None
                die_pin = die_pins.get(name) if name else None
                if die_pin:
                    if name in used:
                        fail(f"die pin {name} is claimed by two slots")
                    used.add(name)
                    if die_pin["edge"] != edge:
                        fail(f"die pin {name} is on the {die_pin['edge']} edge, "
                             f"its partition pin {pin['name']} of {slot['name']} on the {edge} edge")
                    if die_pin["layer"] != pin["layer"]:
                        fail(f"die pin {name} is on {die_pin['layer']}, "
                             f"its partition pin {pin['name']} on {pin['layer']}")
                    if die_pin["direction"] != pin["direction"]:
                        fail(f"die pin {name} is an {die_pin['direction']} pin, "
                             f"its partition pin {pin['name']} an {pin['direction']} pin")
                    edge_x = partition["die"][0] if edge == "west" else partition["die"][2]
                    level = to_die((edge_x, pin["along"]), slot, partition)[1]
                    if abs(die_pin["along"] - level) > TOLERANCE:
                        fail(f"die pin {name} at y = {um(die_pin['at'])} um is not level with its partition pin "
                             f"{pin['name']} of {slot['name']}, which stands at y = {um(level / units)} um on the die")
                    entry["die"] = name
                    entry["die_at"] = die_pin["at"]
                entry["kind"] = "die" if entry["die"] else "internal"
                entries.append(entry)
            tables[(slot["name"], edge)] = entries
        slot["die_pins"] = sum(1 for edge in ("west", "east") for entry in tables[(slot["name"], edge)]
                               if entry["die"])
        slot["offset"] = to_die((partition["die"][0], partition["die"][1]), slot, partition)[1] / units
    for edge in ("west", "east"):
        for pin in top_edges[edge]:
            if pin["name"] not in used:
                fail(f"die pin {pin['name']} on the {edge} edge belongs to no slot")
    return tables


def slot_rows(entries, pitch):
    rows = []
    for run in bus_runs(entries, pitch):
        first, last = run["pins"][0], run["pins"][-1]
        grouped = run["base"] is not None
        partition_name = run["base"] if grouped else first["name"]
        if first["die"]:
            die_match = BUS_BIT.match(first["die"])
            die_name = f"``{die_match.group(1) if grouped else first['die']}``"
            die_at = f"{um(first['die_at'])} to {um(last['die_at'])}" if grouped else um(first["die_at"])
        else:
            die_name = "internal"
            die_at = ""
        bits = f"{run['bits'][0]} to {run['bits'][-1]}" if grouped else ""
        partition_at = f"{um(first['at'])} to {um(last['at'])}" if grouped else um(first["at"])
        rows.append([die_name, f"``{partition_name}``", bits, first["direction"], layers_of(run["pins"]),
                     die_at, partition_at])
    return rows


def read_return(top, top_edges):
    # Pair the bus's south entry with its north exit
    entry = [pin for pin in top_edges["south"] if pin["name"].startswith("rr_in_")]
    exit_pins = [pin for pin in top_edges["north"] if pin["name"].startswith("rr_out_")]
    for edge in ("west", "east", "north"):
        for pin in top_edges[edge]:
            if pin["name"].startswith("rr_in_"):
                fail(f"read-return input {pin['name']} is on the {edge} edge, not the south edge")
    for edge in ("west", "east", "south"):
        for pin in top_edges[edge]:
            if pin["name"].startswith("rr_out_"):
                fail(f"read-return output {pin['name']} is on the {edge} edge, not the north edge")
    if not entry or not exit_pins:
        fail(f"{top['path']}: no read-return pins rr_in_* on the south edge or rr_out_* on the north edge")
    outputs = {pin["name"]: pin for pin in exit_pins}
    shifts = []
    for pin in entry:
        partner = "rr_out_" + pin["name"][len("rr_in_"):]
        if partner not in outputs:
            fail(f"read-return input {pin['name']} has no output {partner}")
        shifts.append(outputs[partner]["at"] - pin["at"])
    if len(exit_pins) != len(entry):
        fail(f"the read-return bus has {len(entry)} inputs and {len(exit_pins)} outputs")
    return entry, exit_pins, shifts


def read_return_stages(top, width):
    # Collect the bus's registers by stage instance
    units = top["units"]
    stages = {}
    for component in top["components"]:
        match = STAGE_REGISTER.match(component["name"])
        if not match:
            continue
        if component["place"] is None:
            fail(f"{top['path']}: read-return register {component['name']} is not placed")
        stage = f"{READ_RETURN}.{match.group(1)}"
        bit = (match.group(2), int(match.group(3)))
        registers = stages.setdefault(stage, {})
        if bit in registers:
            fail(f"{top['path']}: stage {stage} has two registers for {bit[0]}[{bit[1]}]")
        registers[bit] = component
    if len(stages) != 2:
        fail(f"{top['path']}: the read-return bus has {len(stages)} register stages under {READ_RETURN}, not two")
    rows = []
    for stage, registers in stages.items():
        if len(registers) != width:
            fail(f"stage {stage} holds {len(registers)} registers, the bus has {width} bits")
        xs = [component["place"][0] for component in registers.values()]
        ys = [component["place"][1] for component in registers.values()]
        names = {component["name"] for component in registers.values()}
        groups = [name for name, group in top["groups"].items() if names & group["members"]]
        if len(groups) > 1:
            fail(f"the registers of stage {stage} are spread over the groups {', '.join(groups)}")
        region = top["groups"][groups[0]]["region"] if groups else None
        if groups and not names <= top["groups"][groups[0]]["members"]:
            fail(f"only some registers of stage {stage} are in group {groups[0]}")
        if region is not None and region not in top["regions"]:
            fail(f"group {groups[0]} names region {region}, which REGIONS does not hold")
        inside = 0
        if region is not None:
            inside = sum(1 for x, y in zip(xs, ys)
                         if any(lx <= x <= ux and ly <= y <= uy for lx, ly, ux, uy in top["regions"][region]))
        rows.append({"stage": stage, "count": len(registers),
                     "buses": sorted({bit[0] for bit in registers}),
                     "region": region, "boxes": top["regions"].get(region, []), "inside": inside,
                     "x": (min(xs) / units, max(xs) / units), "y": (min(ys) / units, max(ys) / units),
                     "mean": (sum(xs) / len(xs) / units, sum(ys) / len(ys) / units)})
    rows.sort(key=lambda row: row["mean"][1])
    return rows


def point(x, y):
    return f"({um(x)}, {um(y)})"


def prose(value):
    return f"{float(um(value)):,.{len(um(value).split('.')[1])}f}"


def spelled(count):
    names = ("no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten")
    return names[count] if 0 <= count < len(names) else f"{count:,}"


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    parser = argparse.ArgumentParser(description="Write the pin orders of the final layouts as reStructuredText.")
    parser.add_argument("--partition", required=True, help="final DEF of wbm_port")
    parser.add_argument("--top", required=True, help="final DEF of cedar_wbm")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    # Read both layouts
    partition = read_def(arguments.partition)
    print(f"pin_order: {partition['design']} from {partition['path']}")
    top = read_def(arguments.top, block=partition["design"])
    print(f"pin_order: {top['design']} from {top['path']}")
    partition_edges, partition_supplies = place_pins(partition)
    top_edges, top_supplies = place_pins(top)
    for layout, edges in ((partition, partition_edges), (top, top_edges)):
        counts = ", ".join(f"{edge} {len(edges[edge])}" for edge in EDGE_ORDER)
        print(f"pin_order: {layout['design']} signal pins: {counts}")
    if partition_edges["north"] or partition_edges["south"]:
        fail(f"{partition['path']}: the partition has pins on its north or south edge")
    units = top["units"]
    if partition["units"] != units:
        fail(f"the partition counts {partition['units']} and the top {units} database units to the um")

    # Check the partition's edges and place the slots
    rules = {edge: edge_rule(partition, edge, partition_edges[edge]) for edge in ("west", "east")}
    for edge, rule in rules.items():
        print(f"pin_order: partition {edge} edge on {' and '.join(rule['layers'])} at {um(rule['pitch'])} um, "
              f"{rule['tracks']} tracks")
    slots, slot_pitch = read_slots(top, partition)
    tables = match_slots(slots, partition, partition_edges, top, top_edges)
    for slot in slots:
        print(f"pin_order: {slot['name']} at ({um(slot['x'] / units)}, {um(slot['y'] / units)}) um {slot['orient']}, "
              f"{slot['die_pins']} die pins level with the partition's")
    top_steps = {track_step(top, pin) for edge in ("west", "east") for pin in top_edges[edge]}
    if any(slot_pitch % step for step in top_steps):
        fail(f"the slot pitch {um(slot_pitch / units)} um is not a whole number of the top's tracks")

    # Trace the read-return bus
    entry, exit_pins, shifts = read_return(top, top_edges)
    stages = read_return_stages(top, len(entry))
    for stage in stages:
        print(f"pin_order: {stage['stage']}: {stage['count']} registers, mean {point(*stage['mean'])} um")

    # Write the introduction and the slots
    sources = f"{shown_path(partition['path'])} and {shown_path(top['path'])}"
    west_rule, east_rule = rules["west"], rules["east"]
    first_slot, last_slot = slots[0], slots[-1]
    part_width = (partition["die"][2] - partition["die"][0]) / units
    part_height = (partition["die"][3] - partition["die"][1]) / units
    die_width = (top["die"][2] - top["die"][0]) / units
    west_x = first_slot["box"][0] / units
    east_x = first_slot["box"][2] / units
    lines = [
        f".. Generated by scripts/pin_order.py (make pin-order) from {sources} in the build folder.",
        "   Do not edit: make pin-order-check and make handoff fail when it differs from the layouts.",
        "",
    ] + heading("Pin orders", "-") + [
        "The pin orders are read from the final layouts of both levels. Positions",
        "are pin centres in um. A die position counts from the lower-left corner of",
        f"the die, and a partition position from the lower-left corner of the ``{partition['design']}``",
        "abstract. West and east pins are listed from north to south, north and",
        "south pins from west to east. A bus takes one row when all its bits on an",
        "edge stand in index order at the edge's pin pitch, and otherwise one row",
        "per bit. Its pins alternate between two layers, and the layer named first",
        "is that of the first bit in the row.",
        "",
    ] + heading("Slots", "~") + [
        f"The partitions are placed from ``{first_slot['name']}`` in the north to ``{last_slot['name']}`` in the",
        f"south, all at x = {prose(first_slot['x'] / units)} um and in orientation {first_slot['orient']}. "
        "A slot's offset is the",
        "height of its origin on the die, and a die pin on the west or east edge",
        "stands at its partition pin's height plus that offset.",
        "",
    ]
    slot_table = []
    for index, slot in enumerate(slots):
        above = um((slots[index - 1]["y"] - slot["y"]) / units) if index else ""
        slot_table.append([f"``{slot['name']}``", um(slot["x"] / units), um(slot["offset"]), slot["orient"],
                           str(slot["die_pins"]), above])
    lines += table("Slot offsets", ["Slot", "Origin x (um)", "Offset y (um)", "Orientation", "Die pins",
                                    "Pitch to the slot above (um)"], slot_table)

    # Write the MAC ports
    west_count = len(partition_edges["west"])
    examples = [entry for entry in tables[(first_slot["name"], "west")] if entry["die"]]
    example = next((entry for entry in examples if entry["name"] == "mac_credit"), examples[-1])
    lines += heading("MAC ports on the west edge", "~") + [
        f"The {west_count} west pins of each slot are die pins on the die's west edge,",
        f"named with the port number, so that ``{example['name']}`` of ``{first_slot['name']}`` is "
        f"``{example['die']}``.",
        f"They enter the partition at its west boundary, x = {prose(west_x)} um, level with",
        "the die pin and on the same layer.",
        "",
    ]
    header = ["Die pin", "Partition pin", "Bits", "Direction", "Layer", "Die y (um)", "Partition y (um)"]
    for slot in slots:
        entries = tables[(slot["name"], "west")]
        lines += table(f"``{slot['name']}`` west edge, port {slot['port']}, {len(entries)} pins, north to south",
                       header, slot_rows(entries, west_rule["pitch"]))

    # Write the buffer-write ports
    east_entries = tables[(first_slot["name"], "east")]
    east_die = sum(1 for entry in east_entries if entry["die"])
    east_prefixes = sorted({PARTITION_PORT.match(entry["name"]).group(1) for entry in east_entries if entry["die"]})
    lines += heading("Buffer-write ports on the east edge", "~") + [
        f"Of the partition's {len(east_entries)} east pins, the {east_die} "
        + " and ".join(f"``{prefix}_*``" for prefix in east_prefixes) + " pins are die pins",
        f"on the die's east edge (x = {prose(die_width)} um), named with the port number. They",
        f"leave the partition at its east boundary, x = {prose(east_x)} um, and cross the spine level",
        f"with the die pin and on the same layer. The other {len(east_entries) - east_die} east pins are served by",
        "the top inside the die and are listed as internal, with their partition y.",
        "",
    ]
    for slot in slots:
        entries = tables[(slot["name"], "east")]
        lines += table(f"``{slot['name']}`` east edge, port {slot['port']}, {len(entries)} pins, north to south",
                       header, slot_rows(entries, east_rule["pitch"]))

    # Write the read-return bus
    spread = max(abs(shift) for shift in shifts)
    if spread < TOLERANCE:
        alignment = "Every bit leaves at the x at which it enters."
    else:
        alignment = f"A bit leaves up to {um(spread)} um east or west of where it enters."
    die_height = (top["die"][3] - top["die"][1]) / units
    bus_west = min(pin["at"] for pin in entry + exit_pins)
    bus_east = max(pin["at"] for pin in entry + exit_pins)
    if east_x < bus_west and bus_east < die_width and east_die:
        crossing = ["It runs in the spine, so every slot's buffer-write pins cross it on",
                    "their way to the east edge."]
    else:
        crossing = []
    lines += heading("Read-return bus", "~") + [
        f"The read-return bus enters on the south edge as ``rr_in_*`` ({len(entry)} pins) and",
        f"leaves on the north edge as ``rr_out_*`` ({len(exit_pins)} pins), between",
        f"x = {prose(bus_west)} and {prose(bus_east)} um, "
        f"east of the partitions' east boundary at {prose(east_x)} um.",
    ] + crossing + [alignment, ""]
    lines += edge_table(f"Read-return south entry, {len(entry)} pins, west to east", "south", entry)
    lines += edge_table(f"Read-return north exit, {len(exit_pins)} pins, west to east", "north", exit_pins)
    lines += [
        f"Each of the two register stages holds one register for every bit, {len(entry)} in all.",
        "Positions are those of the registers' cell origins, and the height is",
        f"their mean y as a share of the die's {prose(die_height)} um.",
        "",
    ]
    stage_rows = []
    for order, stage in enumerate(stages):
        region = f"``{stage['region']}``" if stage["region"] else "none"
        fence = ", ".join(f"{point(box[0] / units, box[1] / units)} to {point(box[2] / units, box[3] / units)}"
                          for box in stage["boxes"]) or "-"
        stage_rows.append([f"``{stage['stage']}``", "first" if order == 0 else "second",
                           str(stage["count"]), region, fence, f"{um(stage['x'][0])} to {um(stage['x'][1])}",
                           f"{um(stage['y'][0])} to {um(stage['y'][1])}", f"({stage['mean'][0]:.2f}, {stage['mean'][1]:.2f})",
                           f"{stage['mean'][1] / die_height:.0%}"])
    lines += table("Read-return register stages, south to north",
                   ["Instance", "Stage", "Registers", "Fence region", "Fence (um)", "Register x (um)",
                    "Register y (um)", "Mean (um)", "Height"], stage_rows)
    outside = [stage for stage in stages if stage["region"] and stage["inside"] != stage["count"]]
    for stage in outside:
        lines += [f"Note that {stage['count'] - stage['inside']} registers of ``{stage['stage']}`` have their "
                  "origins outside the fence.", ""]

    # Write the rules that let one abstract serve every slot
    total = sum(len(pins) for pins in partition_edges.values())
    same_layers = west_rule["layers"] if set(west_rule["layers"]) == set(east_rule["layers"]) else None
    if same_layers is None or abs(west_rule["pitch"] - east_rule["pitch"]) > TOLERANCE:
        edges_text = [
            f"* West pins alternate between {' and '.join(sorted(west_rule['layers']))} at {um(west_rule['pitch'])} um,",
            f"  east pins between {' and '.join(sorted(east_rule['layers']))} at {um(east_rule['pitch'])} um,",
            "  and every pin centre is on a track of its layer.",
        ]
    else:
        edges_text = [
            f"* On both edges the pins alternate between {' and '.join(sorted(same_layers))} at "
            f"{um(west_rule['pitch'])} um, which is",
            f"  {spelled(west_rule['tracks'])} tracks of {um(west_rule['step'])} um, and every pin centre is on a "
            "track of its layer.",
        ]
    top_step = min(top_steps) / units
    pitch_um = slot_pitch / units
    lines += heading("Pin rules", "~") + [
        f"One abstract serves all {spelled(len(slots))} slots because the layouts keep the rules",
        "below, which ``make pin-order`` checks each time it writes these tables.",
        "",
        f"* The partition's {total} signal pins stand only on its west edge ({west_count} pins)",
        f"  and its east edge ({len(partition_edges['east'])} pins).",
    ] + edges_text + [
        f"* Every slot is placed at x = {um(first_slot['x'] / units)} um in orientation {first_slot['orient']}, "
        f"and the origins stand {um(pitch_um)} um",
        f"  apart (a partition of {um(part_height)} um and a channel of {um(pitch_um - part_height)} um). "
        f"The pitch is {round(pitch_um / top_step):,}",
        f"  tracks of {um(top_step)} um, so the pins of every slot land on the top's tracks.",
        "* Each die pin of a slot on the west and east edges stands level with its",
        "  partition pin, on the same layer and with the same direction.",
        "",
        "If you integrate the block, you must keep these rules. Do not mirror or",
        f"rotate a slot, move it off x = {prose(first_slot['x'] / units)} um or off the pitch, or change the order",
        f"of the slots, because all {spelled(len(slots))} use the one abstract of "
        f"{prose(part_width)} x {prose(part_height)} um.",
        "Do not move a die pin on the west or east edge off the height of its",
        "partition pin or onto another layer, because the MAC and buffer-controller",
        "owners place their pins by these tables.",
        "",
    ]

    # Write the partition's supplies and the top's own edges
    lines += heading(f"Partition ``{partition['design']}`` supplies", "~")
    lines += supply_table(partition["design"], partition_supplies)
    lines += heading(f"Top ``{top['design']}`` north and south edges", "~") + [
        f"The top has {sum(len(pins) for pins in top_edges.values()):,} signal pins: "
        + ", ".join(f"{len(top_edges[edge])} {edge}" for edge in EDGE_ORDER) + ".",
        "Its west and east pins are those of the slots above.",
        "",
    ]
    for edge in ("north", "south"):
        lines += edge_table(f"``{top['design']}`` {edge} edge, {len(top_edges[edge])} pins, west to east", edge,
                            top_edges[edge])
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

#!/usr/bin/env python3
"""One abstract for the four partition slots"""

import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

PARTITION = "wbm_port"
SLOTS = [f"u_port{index}" for index in range(4)]
CORNERS = ("slow", "typ", "fast")

# Plain channels between partitions, from the specification's floorplan
CHANNEL_MAX_UM = 30.0

# DEF orientation as the rotation and mirror of a GDS reference
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FN": (2, True), "FE": (1, True), "FS": (0, True), "FW": (3, True)}

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


LINES = []


def say(text):
    print(text, flush=True)
    LINES.append(text)


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, ok, text):
        say(f"{'PASS' if ok else 'FAIL'} {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def read_def(path):
    """Return units, die area and {instance: (master, x, y, orientation)} of the partition's master."""
    units, die, placed = None, None, {}
    statement, in_components = "", False
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not in_components:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = tuple(numbers[:4]) if len(numbers) == 4 else None
                elif line.startswith("COMPONENTS"):
                    in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement = f"{statement} {line}".strip()
            if not statement.endswith(";"):
                continue
            words = statement.split()
            if len(words) > 2 and (words[2] == PARTITION or words[1] in SLOTS):
                match = COMPONENT.match(statement)
                placed[words[1]] = (words[2], int(match.group(3)), int(match.group(4)), match.group(5)) \
                    if match else (words[2], None, None, None)
            statement = ""
    return units, die, placed


def read_lef(path):
    """Return {macro: (width, height, origin, {pin: (direction, use)})}."""
    macros, macro, pin = {}, None, None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ;").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = [None, None, (0.0, 0.0), {}]
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[macro][0], macros[macro][1] = float(words[1]), float(words[3])
            elif words[0] == "ORIGIN" and pin is None:
                macros[macro][2] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[macro][3][pin] = ["", "SIGNAL"]
            elif pin and words[0] == "DIRECTION":
                macros[macro][3][pin][0] = words[1]
            elif pin and words[0] == "USE":
                macros[macro][3][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return {name: tuple(value[:3]) + ({pin: tuple(entry) for pin, entry in value[3].items()},)
            for name, value in macros.items()}


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|(\})|(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path):
    """Return {cell: {pin: direction}}, pg pins as POWER or GROUND."""
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    cells, stack = {}, []
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, close, attribute, value = match.groups()
        if group:
            stack.append((group, name))
            if group == "cell" and len(stack) == 2:
                cells[name] = {}
            elif group in ("pin", "pg_pin") and len(stack) >= 3 and stack[1][0] == "cell":
                cells[stack[1][1]][name] = ""
        elif close:
            if stack:
                stack.pop()
        elif stack and stack[-1][0] in ("pin", "pg_pin") and len(stack) >= 3 and stack[1][0] == "cell":
            pins = cells[stack[1][1]]
            if attribute == "direction":
                pins[stack[-1][1]] = value.strip().upper()
            elif attribute == "pg_type":
                pins[stack[-1][1]] = "POWER" if "power" in value else "GROUND"
    return cells


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def texts_of(cell, index, recursive):
    shapes = cell.begin_shapes_rec(index) if recursive else cell.shapes(index)
    return {(text.string, text.x, text.y) for text in db.Texts(shapes).each()}


class GdsCompare:
    """Cell-by-cell compare of one cell in two layouts, flat where the hierarchy differs.

    Drawn geometry must match on every layer. Shape counts and labels are only
    noted, because a merge of memories that share leaf cell names duplicates
    shapes and labels inside those cells without changing what is drawn.
    """

    def __init__(self, first, second):
        self.first, self.second = first, second
        self.first_layers, self.second_layers = layer_map(first), layer_map(second)
        self.memo = {}
        self.flat_cells = []
        self.differences = []
        self.recounted = set()
        self.relabelled = set()

    def shapes(self, layout, layers, cell, key, recursive):
        if key not in layers:
            return db.Region(), set(), 0
        index = layers[key]
        shapes = cell.begin_shapes_rec(index) if recursive else cell.shapes(index)
        count = 0 if recursive else cell.shapes(index).size()
        return db.Region(shapes), texts_of(cell, index, recursive), count

    def geometry_equal(self, name, recursive):
        first_cell, second_cell = self.first.cell(name), self.second.cell(name)
        same = True
        for key in sorted(set(self.first_layers) | set(self.second_layers)):
            first_region, first_texts, first_count = self.shapes(self.first, self.first_layers, first_cell, key, recursive)
            second_region, second_texts, second_count = self.shapes(self.second, self.second_layers, second_cell, key, recursive)
            if not (first_region ^ second_region).is_empty():
                self.differences.append(f"{name}: layer {key[0]}/{key[1]} differs{' (flattened)' if recursive else ''}")
                same = False
            if first_count != second_count:
                self.recounted.add(name)
            if first_texts != second_texts:
                self.relabelled.add(name)
        return same

    def labels(self, layout, layers, name):
        cell = layout.cell(name)
        return {(key, text) for key, index in layers.items() for text in texts_of(cell, index, False)}

    def own_labels_equal(self, name):
        return self.labels(self.first, self.first_layers, name) == self.labels(self.second, self.second_layers, name)

    @staticmethod
    def instances(cell):
        return Counter((instance.cell.name, str(instance.cplx_trans), instance.is_regular_array(),
                        str(instance.a), str(instance.b), instance.na, instance.nb)
                       for instance in cell.each_inst())

    def equal(self, name):
        if name in self.memo:
            return self.memo[name]
        first_cell, second_cell = self.first.cell(name), self.second.cell(name)
        if first_cell is None or second_cell is None:
            self.differences.append(f"{name}: only in the {'second' if first_cell is None else 'first'} layout")
            self.memo[name] = False
            return False
        if self.instances(first_cell) == self.instances(second_cell):
            children = sorted({instance.cell.name for instance in first_cell.each_inst()})
            same = all([self.equal(child) for child in children])
            same = self.geometry_equal(name, recursive=False) and same
        else:
            # Same drawing under another hierarchy, as where memories share leaf names
            self.flat_cells.append(name)
            same = self.geometry_equal(name, recursive=True)
        self.memo[name] = same
        return same


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--top-gds", type=Path, required=True)
    parser.add_argument("--partition-def", type=Path, required=True)
    parser.add_argument("--partition-gds", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, nargs=len(CORNERS), required=True, help="slow, typical and fast")
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    check = Check()

    missing = [path for path in (args.top_def, args.top_gds, args.partition_def, args.partition_gds, args.lef, *args.liberty)
               if not path.is_file()]
    for path in missing:
        check.result(False, f"missing {path}")
    if missing:
        say(f"one-abstract: {check.passed} passed, {check.failed} failed")
        args.output.write_text("\n".join(LINES) + "\n")
        return 1

    # Read the slots from the top's DEF
    say(f"one-abstract: reading {args.top_def}")
    units, _, placed = read_def(args.top_def)
    part_units, part_die, _ = read_def(args.partition_def)
    check.result(units is not None and part_units is not None, f"DEF units: top {units}, partition {part_units} per um")
    if units is None or part_die is None:
        check.result(False, f"no units or die area in {args.partition_def}")
        say(f"one-abstract: {check.passed} passed, {check.failed} failed")
        args.output.write_text("\n".join(LINES) + "\n")
        return 1
    others = sorted(set(placed) - set(SLOTS))
    check.result(not others, f"instances of {PARTITION} other than the four slots: {', '.join(others) or 'none'}")
    slots = {}
    for slot in SLOTS:
        if slot not in placed:
            check.result(False, f"{slot}: not in {args.top_def}")
            continue
        master, x, y, orientation = placed[slot]
        if check.result(master == PARTITION and x is not None,
                        f"{slot}: master {master}, origin ({x / units if x is not None else '?'}, "
                        f"{y / units if y is not None else '?'}) um, {orientation}"):
            slots[slot] = (x, y, orientation)

    # Hold the slots to one orientation, one x and one pitch, u_port0 northmost
    pitch = None
    if len(slots) == len(SLOTS):
        orientations = {slot: slots[slot][2] for slot in SLOTS}
        check.result(len(set(orientations.values())) == 1,
                     "one orientation: " + ", ".join(f"{slot} {value}" for slot, value in orientations.items()))
        xs = {slots[slot][0] for slot in SLOTS}
        check.result(len(xs) == 1, "one x origin: " + ", ".join(f"{slot} {slots[slot][0] / units}" for slot in SLOTS))
        steps = [slots[SLOTS[index]][1] - slots[SLOTS[index + 1]][1] for index in range(len(SLOTS) - 1)]
        part_height = (part_die[3] - part_die[1]) * units // part_units
        if check.result(len(set(steps)) == 1 and steps[0] > 0,
                        "one pitch, u_port0 northmost: steps " + ", ".join(f"{step / units:.2f}" for step in steps) + " um"):
            pitch = steps[0]
            channel = (pitch - part_height) / units
            check.result(0 < channel <= CHANNEL_MAX_UM,
                         f"pitch {pitch / units:.2f} um: partition {part_height / units:.2f} um and channel {channel:.2f} um "
                         f"(at most {CHANNEL_MAX_UM:.0f})")
    else:
        check.result(False, "not every slot is placed, so the pitch is unknown")

    # Compare the abstract with the partition's die
    macros = read_lef(args.lef)
    width = (part_die[2] - part_die[0]) / part_units
    height = (part_die[3] - part_die[1]) / part_units
    check.result(list(macros) == [PARTITION], f"{args.lef}: macros {', '.join(macros) or 'none'}")
    lef_pins = {}
    if PARTITION in macros:
        lef_width, lef_height, origin, lef_pins = macros[PARTITION]
        check.result(lef_width == width and lef_height == height and origin == (0.0, 0.0)
                     and part_die[:2] == (0, 0),
                     f"LEF size {lef_width} x {lef_height} um, origin {origin}; partition DIEAREA {width} x {height} um "
                     f"from ({part_die[0]}, {part_die[1]})")
    lef_view = {pin: ("POWER" if use == "POWER" else "GROUND" if use == "GROUND" else direction)
                for pin, (direction, use) in lef_pins.items()}
    check.result(bool(lef_view), f"LEF pins: {len(lef_view)}")

    # Compare each corner's Liberty cell with the abstract
    for corner, path in zip(CORNERS, args.liberty):
        cells = read_liberty(path)
        if not check.result(list(cells) == [PARTITION], f"{corner} Liberty {path}: cells {', '.join(cells) or 'none'}"):
            continue
        pins = cells[PARTITION]
        only_lef = sorted(set(lef_view) - set(pins))
        only_lib = sorted(set(pins) - set(lef_view))
        turned = sorted(pin for pin in set(pins) & set(lef_view) if pins[pin] != lef_view[pin])
        check.result(not (only_lef or only_lib or turned),
                     f"{corner} Liberty pins against the LEF: {len(pins)} pins, {len(only_lef)} only in the LEF "
                     f"{only_lef[:3]}, {len(only_lib)} only in the Liberty {only_lib[:3]}, "
                     f"{len(turned)} of another direction {turned[:3]}")

    # Read both GDS files
    started = time.time()
    say(f"one-abstract: reading {args.top_gds} and {args.partition_gds}")
    top_layout, part_layout = db.Layout(), db.Layout()
    top_layout.read(str(args.top_gds))
    part_layout.read(str(args.partition_gds))
    check.result(top_layout.dbu == part_layout.dbu == 1 / units,
                 f"database units: top {top_layout.dbu}, partition {part_layout.dbu} um")
    part_tops = [cell.name for cell in part_layout.top_cells()]
    check.result(part_tops == [PARTITION], f"partition GDS top cells: {', '.join(part_tops)}")

    # Find exactly one partition structure and its references in the top
    copies = [cell.name for cell in top_layout.each_cell() if cell.name.split("$")[0] == PARTITION]
    check.result(copies == [PARTITION], f"top GDS structures named {PARTITION}: {', '.join(copies) or 'none'}")
    structure = top_layout.cell(PARTITION)
    references = []
    if structure is not None:
        for parent_index in structure.each_parent_cell():
            parent = top_layout.cell(parent_index)
            for instance in parent.each_inst():
                if instance.cell_index == structure.cell_index():
                    for member in instance.each_cplx_trans() if instance.is_regular_array() else [instance.cplx_trans]:
                        references.append((parent.name, member))
    top_names = [cell.name for cell in top_layout.top_cells()]
    check.result(len(references) == len(SLOTS) and all(parent in top_names for parent, _ in references),
                 f"references to {PARTITION}: {len(references)}, in {', '.join(sorted({parent for parent, _ in references})) or 'none'}")
    if len(slots) == len(SLOTS) and units:
        outline = db.Box(0, 0, part_die[2] - part_die[0], part_die[3] - part_die[1])
        found = {(trans.rot(), trans.is_mirror(), (trans * outline).left, (trans * outline).bottom)
                 for _, trans in references if trans.is_ortho() and trans.mag == 1.0}
        for slot in SLOTS:
            x, y, orientation = slots[slot]
            rotation, mirror = ORIENTATIONS.get(orientation, (None, None))
            check.result((rotation, mirror, x, y) in found,
                         f"{slot}: a GDS reference at ({x / units}, {y / units}) um in {orientation}")

    # Compare the partition structure of the top with the partition's own GDS
    if structure is not None and part_tops == [PARTITION]:
        compare = GdsCompare(top_layout, part_layout)
        same = compare.equal(PARTITION)
        check.result(same, f"{PARTITION} in the top GDS draws the same shapes as {args.partition_gds} on every layer: "
                     f"{len(compare.memo)} cells compared, {len(compare.flat_cells)} of them flat because their hierarchy differs")
        for difference in compare.differences[:10]:
            say(f"  {difference}")
        if compare.flat_cells:
            say(f"  flat: {', '.join(sorted(compare.flat_cells)[:6])}{' ...' if len(compare.flat_cells) > 6 else ''}")
        check.result(compare.own_labels_equal(PARTITION), f"{PARTITION} pin labels equal in both GDS files")
        for kind, names in (("shape counts", compare.recounted), ("labels", compare.relabelled)):
            if names:
                say(f"NOTE {kind} differ, with the same drawing, in {len(names)} cells below {PARTITION}: "
                    f"{', '.join(sorted(names)[:4])}{' ...' if len(names) > 4 else ''}")
    else:
        check.result(False, "the GDS structures cannot be compared")
    say(f"one-abstract: GDS read and compared in {time.time() - started:.1f} s")

    lines = [f"one-abstract: {check.passed} passed, {check.failed} failed"]
    if pitch is not None:
        lines.insert(0, f"one-abstract: slot pitch {pitch / units:.2f} um")
    for line in lines:
        say(line)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(LINES) + "\n")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())

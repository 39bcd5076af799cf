#!/usr/bin/env python3
"""Spare cell table"""

import argparse
import os
import re
import sys


def read_macros(lefs):
    sizes = {}
    pins = {}
    macro = None
    pin = None
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                    pins.setdefault(macro, {})
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    pins[macro].setdefault(pin, ["INPUT", "SIGNAL"])
                elif macro and pin and len(words) >= 2 and words[0] in ("DIRECTION", "USE"):
                    pins[macro][pin][0 if words[0] == "DIRECTION" else 1] = words[1]
                elif len(words) == 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return sizes, pins


def read_components(path):
    units = None
    components = []
    inside = False
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", pending, re.S)
            if not match:
                raise SystemExit(f"spare table: cannot read the component line '{pending.strip()}' in {path}")
            name, cell, status, x, y, orient = match.groups()
            components.append((name, cell, status, int(x) / units, int(y) / units, orient))
            pending = ""
    if units is None or not inside:
        raise SystemExit(f"spare table: {path} has no units or no components")
    return components


# Read every net that reaches a spare cell, with all of its pins
def read_spare_nets(path, prefix):
    spare = re.compile(re.escape(prefix) + r"\d+_")
    nets = {}
    inside = False
    name = None
    pins = []
    in_pins = False
    with open(path) as def_file:
        for line in def_file:
            if not inside:
                inside = line.startswith("NETS")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if name is None:
                match = re.match(r"- (\S+)(.*)", text)
                if not match:
                    continue
                name, text = match.groups()
                pins = []
                in_pins = True

            # The pin list ends at the first property, and routing follows
            if in_pins:
                head = re.split(r"(?:^|\s)\+\s", text, maxsplit=1)
                pins += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
                in_pins = len(head) == 1
            if text.endswith(";"):
                if any(spare.match(instance) for instance, _ in pins):
                    nets[name] = pins
                name = None
    if not inside:
        raise SystemExit(f"spare table: {path} has no nets")
    return nets


def read_change(path):
    title = None
    used = []
    with open(path) as edit:
        for line in edit:
            text = line.strip()
            if title is None and text.startswith("#"):
                title = text.lstrip("#").strip()
            words = line.split("#")[0].split()
            if words and words[0] == "use":
                used += words[1:]
    if not title:
        raise SystemExit(f"spare table: {path} has no title comment")
    return {"file": os.path.basename(path), "title": title, "used": used}


def island_of(name, prefix):
    return prefix + re.match(r"\d+", name[len(prefix):]).group(0)


# Find the spare cells in use from their pins' nets
def find_used(islands, nets, pins, prefix):
    pin_nets = {}
    for net, net_pins in nets.items():
        for instance, pin in net_pins:
            pin_nets[(instance, pin)] = net
    used = set()
    for number, island in islands.items():
        tie_nets = {net for net in nets if re.fullmatch(re.escape(prefix) + number + r"_tie(lo|hi)\d+", net)}
        members = {f"{prefix}{number}_{role}" for role in island}
        for role, (cell, _, _) in island.items():
            instance = f"{prefix}{number}_{role}"
            cell_pins = {pin: kind for pin, kind in pins.get(cell, {}).items() if kind[1] == "SIGNAL"}
            if re.match(r"(lo|hi)\d+$", role):
                # A tie cell is in use once its net leaves the island or it leaves its net
                net = next((pin_nets.get((instance, pin)) for pin, kind in cell_pins.items() if kind[0] == "OUTPUT"), None)
                if net not in tie_nets or any(other not in members for other, _ in nets[net]):
                    used.add(instance)
                continue
            for pin, (direction, _) in cell_pins.items():
                net = pin_nets.get((instance, pin))
                if direction == "OUTPUT" and net is not None:
                    used.add(instance)
                # Skip the flops' clock, which the tree reaches in every island
                elif direction == "INPUT" and pin != "CLK" and net not in tie_nets:
                    used.add(instance)
    return used


def measure(level, def_path, planned, bound, sizes, pins, prefix, mix, register_cells, changes):
    problems = []
    islands = {}
    registers = []
    macros = []
    cell_area = 0.0
    for name, cell, status, x, y, orient in read_components(def_path):
        if cell not in sizes:
            problems.append(f"no size for cell {cell}")
            continue
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if re.match(r"sg13g2_", cell) is None:
            macros.append((name, box))
            continue
        if not cell.startswith("sg13g2_fill") and not cell.startswith("sg13g2_decap"):
            cell_area += width * height
        match = re.match(re.escape(prefix) + r"(\d+)_(\S+)$", name)
        if match:
            island = islands.setdefault(match.group(1), {})
            island[match.group(2)] = (cell, status, box)
        elif any(re.match(pattern, cell) for pattern in register_cells):
            registers.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))

    # each island holds the whole mix, fixed, and clear of the macros
    centres = []
    spare_cells = 0
    spare_area = 0.0
    for number, island in sorted(islands.items()):
        for role, cell in mix:
            if role not in island:
                problems.append(f"island {prefix}{number} lacks its {role}")
            elif island[role][0] != cell:
                problems.append(f"island {prefix}{number} has {island[role][0]} as its {role}, not {cell}")
        ties = [role for role in island if re.match(r"(lo|hi)\d+$", role)]
        if not any(role.startswith("lo") for role in ties) or not any(role.startswith("hi") for role in ties):
            problems.append(f"island {prefix}{number} lacks a tie cell")
        x0 = min(box[0] for _, _, box in island.values())
        y0 = min(box[1] for _, _, box in island.values())
        x1 = max(box[2] for _, _, box in island.values())
        y1 = max(box[3] for _, _, box in island.values())
        for role, (cell, status, box) in island.items():
            spare_cells += 1
            spare_area += (box[2] - box[0]) * (box[3] - box[1])
            if status != "FIXED":
                problems.append(f"{prefix}{number}_{role} is {status}, not fixed")
        for macro, box in macros:
            if x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]:
                problems.append(f"island {prefix}{number} lies over {macro}")
        centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
    if len(islands) != planned:
        problems.append(f"{len(islands)} islands where {planned} are planned")
    if not registers:
        problems.append("no registers found")

    # farthest register from its nearest island
    farthest = 0.0
    if centres:
        for rx, ry in registers:
            nearest = min(abs(rx - cx) + abs(ry - cy) for cx, cy in centres)
            farthest = max(farthest, nearest)
    if farthest > bound:
        problems.append(f"a register lies {farthest:.1f} um from its nearest island, over the bound of {bound:g} um")

    # spares in use against the changes' use lines
    used = find_used(islands, read_spare_nets(def_path, prefix), pins, prefix)
    spares = {f"{prefix}{number}_{role}" for number, island in islands.items() for role in island}
    owner = {}
    for change in changes:
        for name in change["used"]:
            if name not in spares:
                problems.append(f"{change['file']} uses {name}, which is not a spare cell of the layout")
            elif name in owner:
                problems.append(f"{name} is used by both {owner[name]['file']} and {change['file']}")
            else:
                owner[name] = change
                if name not in used:
                    problems.append(f"{name} is used by {change['file']}, but the layout shows it unused")
    for name in sorted(used - set(owner)):
        problems.append(f"{name} is in use in the layout, but no change uses it")

    # islands and cells of each change, and those left free
    taken = []
    for change in changes:
        cells = sorted(name for name in change["used"] if owner.get(name) is change)
        islands_taken = sorted({island_of(name, prefix) for name in cells})
        taken.append({"change": change, "cells": cells, "islands": islands_taken})
    busy = {island_of(name, prefix) for name in used | set(owner)}

    return {
        "level": level, "islands": len(islands), "cells": spare_cells, "area": spare_area,
        "share": 100.0 * spare_area / cell_area if cell_area else 0.0, "registers": len(registers),
        "farthest": farthest, "bound": bound, "problems": problems, "taken": taken,
        "free_islands": len(islands) - len(busy), "free_cells": spare_cells - len(used | set(owner)),
    }


def plural(count, word):
    return f"{count:,} {word}" if count == 1 else f"{count:,} {word}s"


def main():
    parser = argparse.ArgumentParser(description="Count the spare islands of each level, measure their reach "
                                     "and check the spares in use against the changes.")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "ISLANDS", "BOUND_UM"))
    parser.add_argument("--change", nargs=2, action="append", default=[], metavar=("LEVEL", "EDIT_FILE"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--mix", required=True, help="role:cell:tie:row entries, as the flow takes them")
    parser.add_argument("--registers", nargs="+", default=[r"sg13g2_sdf", r"sg13g2_df"])
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--out")
    args = parser.parse_args()

    # read the edit files of each level
    levels = [name for name, _, _, _ in args.level]
    changes = {name: [] for name in levels}
    for level, path in args.change:
        if level not in changes:
            raise SystemExit(f"spare table: change {path} is for {level}, which is not a level of this run")
        if not os.path.isfile(path):
            raise SystemExit(f"spare table: FAIL {level}: no edit file {path}")
        changes[level].append(read_change(path))
        print(f"spare table: {level}: change {os.path.basename(path)}, '{changes[level][-1]['title']}'")

    sizes, pins = read_macros(args.lef)
    mix = [tuple(entry.split(":")[:2]) for entry in args.mix.split()]
    results = []
    for name, def_path, planned, bound in args.level:
        print(f"spare table: reading {name} from {def_path}", flush=True)
        result = measure(name, def_path, int(planned), float(bound), sizes, pins, args.prefix, mix,
                         args.registers, changes[name])
        for problem in result["problems"]:
            print(f"spare table: FAIL {name}: {problem}")
        print(f"spare table: {name}: {result['islands']} islands, {result['cells']} cells, "
              f"{result['area']:.0f} um2, farthest register {result['farthest']:.1f} um")
        uses = [f"{plural(len(taken['islands']), 'island')} and {plural(len(taken['cells']), 'cell')} used by "
                f"{taken['change']['file']}" for taken in result["taken"]]
        print(f"spare table: {name}: {', '.join(uses) if uses else 'no change'}, "
              f"{plural(result['free_islands'], 'island')} and {plural(result['free_cells'], 'cell')} free")
        results.append(result)

    lines = [
        "Spare cells as placed",
        "=====================",
        "",
        ".. Generated by scripts/spare_table.py (make spare-table) from the final",
        f".. DEF of each level, layouts of commit {args.commit}. Do not edit.",
        "",
        "The distance is the Manhattan distance from a register's centre to the",
        "centre of its nearest island. The share is the spares' part of the",
        "level's standard-cell area, fill excluded.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Islands",
        "     - Cells",
        "     - Area (um2)",
        "     - Share",
        "     - Registers",
        "     - Farthest register (um)",
        "     - Bound (um)",
    ]
    for result in results:
        lines += [
            f"   * - ``{result['level']}``",
            f"     - {result['islands']}",
            f"     - {result['cells']:,}",
            f"     - {result['area']:,.0f}",
            f"     - {result['share']:.1f}%",
            f"     - {result['registers']:,}",
            f"     - {result['farthest']:.1f}",
            f"     - {result['bound']:g}",
        ]

    # second table, one row for each change
    lines += [
        "",
        "Spares used by changes",
        "----------------------",
        "",
        "A spare cell is in use when one of its inputs is off its own island's",
        "tie nets, or when its output drives a net. The flops' clock pins are",
        "left out, because every spare flop is on the clock tree as placed. A",
        "tie cell is in use when its net reaches a cell outside its island. Each",
        "change is named by the title of its edit file, and it must name in its",
        "``use`` lines exactly the spares that are in use.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - Change",
        "     - Islands used",
        "     - Cells used",
        "     - Free islands",
        "     - Free cells",
    ]
    for result in results:
        rows = result["taken"] or [None]
        for taken in rows:
            if taken:
                change = f"{taken['change']['title']} (``{taken['change']['file']}``)"
                islands = f"{len(taken['islands'])}: " + ", ".join(f"``{name}``" for name in taken["islands"])
                cells = f"{len(taken['cells'])}: " + ", ".join(f"``{name}``" for name in taken["cells"])
            else:
                change, islands, cells = "none", "0", "0"
            lines += [
                f"   * - ``{result['level']}``",
                f"     - {change}",
                f"     - {islands}",
                f"     - {cells}",
                f"     - {result['free_islands']:,}",
                f"     - {result['free_cells']:,}",
            ]

    failed = any(result["problems"] for result in results)
    if args.out and not failed:
        with open(args.out, "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"spare table: wrote {args.out}")
    if failed:
        print("spare table: FAIL")
        return 1
    print("spare table: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

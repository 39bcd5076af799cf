#!/usr/bin/env python3
"""Spare cell table"""

import argparse
import re
import sys


def read_sizes(lefs):
    sizes = {}
    macro = None
    for path in lefs:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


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


def measure(level, def_path, planned, bound, sizes, prefix, mix, register_cells):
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

    return {
        "level": level, "islands": len(islands), "cells": spare_cells, "area": spare_area,
        "share": 100.0 * spare_area / cell_area if cell_area else 0.0, "registers": len(registers),
        "farthest": farthest, "bound": bound, "problems": problems,
    }


def main():
    parser = argparse.ArgumentParser(description="Count the spare islands of each level and measure their reach.")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "ISLANDS", "BOUND_UM"))
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--mix", required=True, help="role:cell:tie:row entries, as the flow takes them")
    parser.add_argument("--registers", nargs="+", default=[r"sg13g2_sdf", r"sg13g2_df"])
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("--out")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    mix = [tuple(entry.split(":")[:2]) for entry in args.mix.split()]
    results = []
    for name, def_path, planned, bound in args.level:
        print(f"spare table: reading {name} from {def_path}", flush=True)
        result = measure(name, def_path, int(planned), float(bound), sizes, args.prefix, mix, args.registers)
        for problem in result["problems"]:
            print(f"spare table: FAIL {name}: {problem}")
        print(f"spare table: {name}: {result['islands']} islands, {result['cells']} cells, "
              f"{result['area']:.0f} um2, farthest register {result['farthest']:.1f} um")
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

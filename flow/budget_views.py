#!/usr/bin/env python3
"""Partition timing views that hold each input pin to its port budget."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


class BudgetError(Exception):
    pass


def read_budgets(reader, sdc):
    """Run the constraint reader: (periods, uncertainty, [input groups])."""
    result = subprocess.run(["tclsh", str(reader), str(sdc)], capture_output=True, text=True)
    if result.returncode != 0:
        raise BudgetError(f"budget reader failed on {sdc}: {result.stderr.strip()}")
    periods, uncertainty, groups = {}, {}, []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "period" and len(fields) == 3:
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "uncertainty" and len(fields) == 3:
            uncertainty[fields[1]] = float(fields[2])
        elif fields[0] == "input" and len(fields) == 7:
            _, clock, reference, port_filter, patterns, maximum, minimum = fields
            groups.append({"clock": clock, "reference": reference, "filter": port_filter,
                           "patterns": patterns.split(), "max": float(maximum), "min": float(minimum)})
        else:
            raise BudgetError(f"budget reader printed an unread line: {line!r}")
    if not groups or set(uncertainty) != {"setup", "hold"}:
        raise BudgetError(f"no input budgets or no uncertainty in {sdc}")
    return periods, uncertainty, groups


def read_insertion(path):
    insertion = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise BudgetError(f"{path}: unread line {line!r}")
        insertion[words[0]] = float(words[1])
    return insertion


def pattern_regexp(pattern):
    """A port pattern as the timer reads it: * and ? are wild, brackets are bus indices."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + "$")


def pin_blocks(lines):
    """(name, first line, closing line) of every pin group."""
    found, depth, current = [], 0, None
    for number, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if match and current is None:
            current = (match[1], number, depth)
        depth += line.count("{") - line.count("}")
        if current and depth == current[2]:
            found.append((current[0], current[1], number))
            current = None
    return found


def timing_blocks(lines, first, last):
    """(first line, closing line, related pin, timing type) of each timing group in a pin."""
    found, number = [], first + 1
    while number < last:
        if re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[number]):
            depth, start = 0, number
            related = kind = None
            while True:
                line = lines[number]
                related = related or (re.search(r'related_pin\s*:\s*"?([^";]+)"?', line) or [None, None])[1]
                kind = kind or (re.search(r"timing_type\s*:\s*(\w+)", line) or [None, None])[1]
                depth += line.count("{") - line.count("}")
                if depth == 0:
                    break
                number += 1
            found.append((start, number, related, kind))
        number += 1
    return found


def check_group(indent, clock, kind, value):
    return [f"{indent}timing() {{",
            f'{indent}  related_pin : "{clock}";',
            f"{indent}  timing_type : {kind};",
            f'{indent}  rise_constraint(scalar) {{ values("{value:.5f}"); }}',
            f'{indent}  fall_constraint(scalar) {{ values("{value:.5f}"); }}',
            f"{indent}}}"]


def rewrite(text, budgets, insertion, margin_setup, margin_hold):
    periods, uncertainty, groups = budgets
    lines = text.splitlines()
    directions = {}
    for name, first, last in pin_blocks(lines):
        match = re.search(r"direction\s*:\s*(\w+)", "\n".join(lines[first:last]))
        directions[name] = (match[1] if match else "", first, last)

    # Match every input pin to its budget
    chosen = {}
    for group in groups:
        regexps = [pattern_regexp(pattern) for pattern in group["patterns"]]
        matched = [name for name, (direction, _, _) in directions.items()
                   if direction == "input" and any(regexp.match(name) for regexp in regexps)]
        if group["filter"] not in ("", "direction == input"):
            raise BudgetError(f"port filter {group['filter']!r} is not read")
        if not matched:
            raise BudgetError(f"no input pin matches {' '.join(group['patterns'])}")
        for name in matched:
            chosen[name] = group

    # Replace each chosen pin's checks against its budget clock
    edits = []
    for name, group in chosen.items():
        _, first, last = directions[name]
        clock = group["clock"]
        if clock not in periods:
            raise BudgetError(f"{name}: clock {clock} has no period")
        inside = 0.0
        if group["reference"] == "mean":
            if clock not in insertion:
                raise BudgetError(f"{name}: no {clock} insertion in the view")
            inside = insertion[clock]
        setup = periods[clock] - inside - group["max"] + margin_setup - uncertainty["setup"]
        hold = inside + group["min"] + margin_hold - uncertainty["hold"]
        drop = [(start, end) for start, end, related, kind in timing_blocks(lines, first, last)
                if related == clock and kind in ("setup_rising", "hold_rising")]
        indent = re.match(r"\s*", lines[first])[0] + "  "
        added = check_group(indent, clock, "setup_rising", setup) + check_group(indent, clock, "hold_rising", hold)
        edits.append((first, last, drop, added))

    # Apply the edits from the end so that line numbers hold
    for first, last, drop, added in sorted(edits, reverse=True):
        lines[last:last] = added
        for start, end in sorted(drop, reverse=True):
            del lines[start:end + 1]
    return "\n".join(lines) + "\n", len(chosen)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, type=Path, help="the partition's flow constraints")
    parser.add_argument("--reader", required=True, type=Path, help="flow/budget_read.tcl")
    parser.add_argument("--view", required=True, type=Path, help="the partition's timing view of one corner")
    parser.add_argument("--insertion", required=True, type=Path, help="its mean clock insertion file")
    parser.add_argument("--margin-setup", type=float, required=True)
    parser.add_argument("--margin-hold", type=float, required=True)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    try:
        budgets = read_budgets(args.reader, args.sdc)
        text, count = rewrite(args.view.read_text(), budgets, read_insertion(args.insertion),
                              args.margin_setup, args.margin_hold)
    except (BudgetError, OSError) as error:
        print(f"budget views: FAIL {error}")
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"budget views: {count} input pins held to their budgets in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

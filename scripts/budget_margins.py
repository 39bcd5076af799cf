#!/usr/bin/env python3
"""Least margin of each partition port group, from budget tables.

Reads one or more budget tables (doc/budget_table.rst as scripts/budget_table.py
writes it, from any commit) and prints, for each port group, the least margin
to its limit over the four slots and the table's columns: func and shift at
the slow (setup) and fast (hold) corners, and for the test controls the
flows' mode at both corners. Groups without limits (the test controls in
func and shift, held constant) and the table's other corners, clocks and
resets are left out. A margin is how far inside its limit the measured
figure lies, in ps. It fails on a table in which a group's limit or slot row
cannot be read.

usage: budget_margins.py NAME=TABLE.rst [NAME=TABLE.rst ...]
"""
import re
import sys

LIMIT = re.compile(r"^arrival at (most|least) (-?[0-9.]+)|^(?:at )?(most|least) (-?[0-9.]+)")


def groups(text):
    """Group name -> least margin in ps over slots and columns."""
    result = {}
    # The port groups' tables come before the other corners, clocks and
    # resets, whose rows give other figures
    end = text.find("\nOther corners and skew\n")
    if end < 0:
        sys.exit("budget-margins: FAIL no section Other corners and skew")
    text = text[:end]
    sections = re.split(r"\n([^\n]+)\n~+\n", text)
    # sections: [head, name1, body1, name2, body2, ...]
    for name, body in zip(sections[1::2], sections[2::2]):
        rows = re.findall(r"^   \* - (Limit|u_port[0-3])\n((?:     - [^\n]*\n(?:       [^\n]*\n)*)+)", body, re.M)
        if not rows:
            continue
        table = {}
        for label, cells in rows:
            items = [" ".join(item.split()) for item in re.split(r"\n?     - ", "\n" + cells)[1:]]
            table[label] = items
        if "Limit" not in table:
            continue
        limits = []
        for item in table["Limit"]:
            match = re.search(r"at (most|least) (-?[0-9.]+)", item)
            if not match:
                sys.exit(f"budget-margins: FAIL unread limit '{item}' for {name}")
            limits.append((match.group(1), float(match.group(2))))
        least = None
        for slot in ("u_port0", "u_port1", "u_port2", "u_port3"):
            if slot not in table or len(table[slot]) != len(limits):
                sys.exit(f"budget-margins: FAIL no full row for {slot} in {name}")
            for (kind, limit), item in zip(limits, table[slot]):
                match = re.match(r"(-?[0-9.]+), slack", item)
                if not match:
                    sys.exit(f"budget-margins: FAIL unread figure '{item}' for {slot} in {name}")
                value = float(match.group(1))
                margin = (limit - value) if kind == "most" else (value - limit)
                least = margin if least is None else min(least, margin)
        result[name] = round(least * 1000)
    if not result:
        sys.exit("budget-margins: FAIL no group read")
    return result


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    tables = []
    for argument in sys.argv[1:]:
        name, _, path = argument.partition("=")
        with open(path) as handle:
            tables.append((name, groups(handle.read())))
    names = list(tables[0][1])
    print("group\t" + "\t".join(name for name, _ in tables))
    for group in names:
        print(group + "\t" + "\t".join(str(table.get(group, "-")) for _, table in tables))


if __name__ == "__main__":
    main()

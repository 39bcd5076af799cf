#!/usr/bin/env python3
"""Budget table of the partition ports"""

import argparse
import re
import sys
from pathlib import Path

SLOTS = ("u_port0", "u_port1", "u_port2", "u_port3")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
VIEW_CORNERS = ("slow", "typ", "fast")
SPEF = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
NUMBER = re.compile(r"^-?[0-9]+(\.[0-9]+)?$")

# Port groups as the flat tables name them: section, name, title, clock, direction, pins
GROUPS = (
    ("data", "mac_rx_* in", "MAC receive inputs", "rx_clk", "INPUT", ("mac_rx_*",)),
    ("data", "mac_credit out", "Receive credit", "rx_clk", "OUTPUT", ("mac_credit",)),
    ("data", "mac_xrdy_valid... out", "Transfer-ready outputs", "core_clk", "OUTPUT",
     ("mac_xrdy_valid", "mac_xrdy_last", "mac_xrdy_data")),
    ("data", "mac_xrdy_ready in", "Transfer-ready ready", "core_clk", "INPUT", ("mac_xrdy_ready",)),
    ("data", "bw_valid... out", "Buffer write outputs", "core_clk", "OUTPUT",
     ("bw_valid", "bw_last", "bw_addr", "bw_be", "bw_data")),
    ("data", "bw_ready in", "Buffer write ready", "core_clk", "INPUT", ("bw_ready",)),
    ("data", "cmd_*... in", "Command, page grant and register inputs", "core_clk", "INPUT",
     ("cmd_*", "alloc_*", "reg_*")),
    ("data", "rsp_ready in", "Report ready", "core_clk", "INPUT", ("rsp_ready",)),
    ("data", "cmd_*... out", "Command, report, page, in-flight and register outputs", "core_clk", "OUTPUT",
     ("cmd_*", "rsp_*", "alloc_*", "infl_*", "reg_*")),
    ("scan", "scan_in[0]... in", "Core scan inputs", "core_clk", "INPUT",
     ("scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]")),
    ("scan", "scan_in[4] in", "Receive scan input", "rx_clk", "INPUT", ("scan_in[4]",)),
    ("scan", "scan_out[0]... out", "Core scan outputs", "core_clk", "OUTPUT",
     ("scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]")),
    ("scan", "scan_out[4] out", "Receive scan output", "rx_clk", "OUTPUT", ("scan_out[4]",)),
    ("control", "scan_en... in", "Scan enable and test mode", "core_clk", "INPUT", ("scan_en", "test_mode")),
)
CLOCKS = ("core_clk", "rx_clk")
RESETS = (("core_rst_n", "core_clk"), ("rx_rst_n", "rx_clk"))
GROUP_CHECKS = ("setup slack", "hold slack", "arrival max", "arrival min", "needs max", "needs min", "skew",
                "arrival max, own clock", "arrival min, own clock", "needs max, own clock", "needs min, own clock")
DESIGN_ROWS = ("design setup slack", "design hold slack", "worst setup path", "worst hold path",
               "design recovery slack", "design removal slack")

problems = []
misses = []


def report(text):
    print(f"budget-table: {text}", flush=True)


def problem(text):
    problems.append(text)
    report(text)


class Table:
    """One flat timing table of one mode at one corner"""

    def __init__(self, mode, corner, path):
        self.mode = mode
        self.corner = corner
        self.path = path
        self.rows = {}
        self.order = []
        self.used = set()
        self.readable = False

    def read(self):
        if not self.path.is_file():
            problem(f"no table {self.path}")
            return
        count = None
        for number, line in enumerate(self.path.read_text().splitlines(), start=1):
            words = line.split("\t")
            where = f"{self.path}:{number}"
            if count is not None:
                problem(f"{where}: line after the closing count")
                return
            if words[0] == "count":
                if len(words) != 3 or not all(word.isdigit() for word in words[1:]):
                    problem(f"{where}: count line does not parse")
                    return
                count = (int(words[1]), int(words[2]))
                continue
            if len(words) != 6:
                problem(f"{where}: line does not parse, {len(words)} fields instead of 6")
                return
            item, instance, value, limit, verdict, note = words
            for name, text in (("figure", value), ("limit", limit)):
                if text != "-" and not NUMBER.match(text):
                    problem(f"{where}: line does not parse, {name} '{text}' is not a number")
                    return
            if verdict not in ("PASS", "FAIL", "INFO"):
                problem(f"{where}: line does not parse, verdict '{verdict}'")
                return
            key = (item, instance)
            if key in self.rows:
                problem(f"{where}: a second row for {item} at {instance}")
                return
            self.rows[key] = {
                "item": item, "instance": instance, "verdict": verdict, "note": note, "line": number,
                "value": None if value == "-" else float(value), "limit": None if limit == "-" else float(limit),
            }
            self.order.append(key)
        if count is None:
            problem(f"{self.path}: no closing count")
            return
        passed = sum(row["verdict"] == "PASS" for row in self.rows.values())
        failed = sum(row["verdict"] == "FAIL" for row in self.rows.values())
        if (passed, failed) != count:
            problem(f"{self.path}: the count {count} disagrees with the rows ({passed}, {failed})")
            return
        self.readable = True
        report(f"read {self.mode} {self.corner}: {len(self.rows)} rows, {passed} passed, {failed} failed")

    def get(self, item, instance):
        """Return a row and mark it placed, or None"""
        row = self.rows.get((item, instance))
        if row is not None:
            self.used.add((item, instance))
        return row

    def need(self, item, instance):
        row = self.get(item, instance)
        if row is None and self.readable:
            problem(f"{self.path}: no row '{item}' for {instance} in {self.mode} at the {self.corner} corner")
        return row

    def failures(self):
        return [self.rows[key] for key in self.order if self.rows[key]["verdict"] == "FAIL"]

    def unplaced(self):
        return [self.rows[key] for key in self.order if key not in self.used]


def ns(value):
    return "-" if value is None else f"{value:.3f}"


def mark(rows):
    if not rows or any(row is None for row in rows):
        return "no figure"
    verdicts = {row["verdict"] for row in rows}
    return "FAIL" if "FAIL" in verdicts else "PASS" if verdicts == {"PASS"} else "INFO"


def short_note(note):
    return re.split(r"[:,]", note)[0].strip()


def list_table(header, rows, stub=True):
    lines = [".. list-table::", "   :header-rows: 1"]
    if stub:
        lines.append("   :stub-columns: 1")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + (cell or "none"))
    lines.append("")
    return lines


def pins_text(count):
    return f"{count} pin" if count == 1 else f"{count} pins"


def heading(text, underline):
    return [text, underline * len(text), ""]


def paragraph(text):
    words = text.split()
    lines, line = [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > 76:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    return lines + [""]


# Read the partition's pins from its abstract
def read_pins(lef):
    if not lef.is_file():
        problem(f"no abstract {lef}")
        return []
    pins, name, direction, use = [], None, None, None
    for line in lef.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            name, direction, use = words[1], None, "SIGNAL"
        elif name and words[:1] == ["DIRECTION"]:
            direction = words[1]
        elif name and words[:1] == ["USE"]:
            use = words[1]
        elif name and words == ["END", name]:
            if use not in ("POWER", "GROUND"):
                pins.append((name, direction))
            name = None
    return pins


def pattern_matches(pattern, pin):
    expression = "^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$"
    base = re.sub(r"\[[0-9]+\]$", "", pin)
    return bool(re.match(expression, pin) or re.match(expression, base))


def bus_names(pins):
    """Write a pin list with buses as name[high:low]"""
    buses = {}
    for pin in pins:
        found = re.match(r"^(.*)\[([0-9]+)\]$", pin)
        base, bit = (found.group(1), int(found.group(2))) if found else (pin, None)
        buses.setdefault(base, []).append(bit)
    names = []
    for base, bits in buses.items():
        if bits == [None]:
            names.append(f"``{base}``")
        elif len(bits) == 1:
            names.append(f"``{base}[{bits[0]}]``")
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
            names.append(f"``{base}[{max(bits)}:{min(bits)}]``")
        else:
            names.extend(f"``{base}[{bit}]``" for bit in sorted(bits))
    return names


def assign_pins(pins):
    members = {name: [] for _, name, *_ in GROUPS}
    members.update({name: [] for name in CLOCKS})
    members.update({name: [] for name, _ in RESETS})
    for pin, direction in pins:
        found = [name for _, name, _, _, side, patterns in GROUPS
                 if side == direction and any(pattern_matches(pattern, pin) for pattern in patterns)]
        found += [name for name in CLOCKS + tuple(name for name, _ in RESETS) if pin == name and direction == "INPUT"]
        if len(found) != 1:
            problem(f"pin {pin} ({direction}) falls in {len(found)} port groups: {', '.join(found) or 'none'}")
            continue
        members[found[0]].append(pin)
    for name, found in members.items():
        if not found:
            problem(f"port group {name} matches no pin of the abstract")
    return members


# Read the published insertion and the Liberty view's clock tree paths
def read_views(views):
    published = {}
    for corner in VIEW_CORNERS:
        path = views / f"wbm_port_{corner}_insertion.txt"
        if not path.is_file():
            problem(f"no insertion file {path}")
            continue
        for number, line in enumerate(path.read_text().splitlines(), start=1):
            words = line.split()
            if len(words) != 2 or words[0] not in CLOCKS or not NUMBER.match(words[1]):
                problem(f"{path}:{number}: line does not parse")
                continue
            published[(words[0], corner)] = float(words[1])
        for clock in CLOCKS:
            if (clock, corner) not in published:
                problem(f"{path}: no insertion of {clock}")
        liberty = views / f"wbm_port_{corner}.lib"
        if not liberty.is_file():
            problem(f"no Liberty view {liberty}")
            continue
        text = liberty.read_text()
        for clock in CLOCKS:
            start = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(clock), text)
            if not start:
                problem(f"{liberty}: no pin {clock}")
                continue
            depth, end = 1, start.end()
            while depth and end < len(text):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            body = text[start.end():end]
            for side in ("min", "max"):
                found = re.search(r'timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*'
                                  r'values\s*\(\s*"([^"]*)"' % side, body)
                if not found:
                    problem(f"{liberty}: no {side}_clock_tree_path at {clock}")
                    continue
                template = re.search(r'lu_table_template\s*\(\s*%s\s*\)\s*\{[^}]*index_1\s*\(\s*"([^"]*)"'
                                     % re.escape(found.group(1)), text)
                value = found.group(2).split(",")[0].strip()
                transition = template.group(1).split(",")[0].strip() if template else ""
                if not NUMBER.match(value) or not NUMBER.match(transition):
                    problem(f"{liberty}: {side}_clock_tree_path at {clock} does not parse")
                    continue
                published[(clock, corner, side)] = (float(value), float(transition))
    report(f"read the published insertion of {len(CLOCKS)} clocks at {len(VIEW_CORNERS)} corners")
    return published


# Check that both levels were read with sign-off's extraction
def check_parasitics(table, signoff):
    spefs = {}
    for item, level in (("partition parasitics", "wbm_port"), ("top parasitics", "cedar_wbm")):
        row = table.need(item, "-")
        if row is None:
            continue
        expected = signoff / level / "parasitics" / f"{SPEF[table.corner]}.spef"
        given = Path(row["note"])
        if not given.is_file() or given.resolve() != expected.resolve():
            problem(f"{table.path}: {item} {row['note']} are not sign-off's extraction {expected}")
        spefs[level] = expected
    return spefs


def group_row_name(item):
    """Split a port group row into the group and its check"""
    for _, name, *_ in GROUPS:
        if item == name:
            return name, None
        for check in GROUP_CHECKS:
            if item == f"{name} {check}":
                return name, check
    return None, None


def held(table, group):
    row = table.get(group, "all")
    if row is not None and row["verdict"] == "INFO" and row["note"].startswith("held constant"):
        return row
    return None


def side_rows(table, group, check, slot):
    """Return the figure row and the slack row of one check"""
    side = "max" if check == "setup" else "min"
    figure = table.get(f"{group} arrival {side}", slot) or table.get(f"{group} needs {side}", slot)
    if figure is None and table.readable:
        problem(f"{table.path}: no arrival or needs {side} row of {group} for {slot}")
    slack = table.need(f"{group} {check} slack", slot)
    return figure, slack


def limit_text(figures, check):
    """Describe the limit of a check, the same in every slot"""
    figures = [row for row in figures if row is not None]
    if not figures:
        return "none"
    limits = {row["limit"] for row in figures}
    if len(limits) != 1:
        return "per slot"
    row = figures[0]
    word = "at most" if check == "setup" else "at least"
    budget = re.search(r"budget (-?[0-9.]+)", row["note"])
    reference = " from the rx_clk pin" if row["note"].startswith("from the rx_clk pin") else ""
    if " needs " in row["item"]:
        return f"{word} {ns(row['limit'])} inside, budget {budget.group(1) if budget else 'unknown'}{reference}"
    return f"arrival {word} {ns(row['limit'])}{reference}"


def cell(figure, slack, limit_shown):
    if figure is None or slack is None:
        return "no figure"
    text = ns(figure["value"])
    if not limit_shown:
        text += f" (limit {ns(figure['limit'])})"
    return f"{text}, slack {ns(slack['value'])}, {mark([figure, slack])}"


def group_table(tables, group, modes, checks):
    """Rows per slot, a column per mode and check"""
    header = ["Slot"]
    limits = ["Limit"]
    body = {slot: [slot] for slot in SLOTS}
    reasons = []
    for mode in modes:
        for check, corner in checks:
            table = tables[(mode, corner)]
            header.append(f"{mode}, {check}, {corner}")
            reason = held(table, group)
            if reason is not None:
                limits.append("not timed")
                reasons.append(reason)
                for slot in SLOTS:
                    body[slot].append(f"{reason['note']} by case analysis, no path")
                continue
            pairs = {slot: side_rows(table, group, check, slot) for slot in SLOTS}
            limits.append(limit_text([pair[0] for pair in pairs.values()], check))
            for slot in SLOTS:
                body[slot].append(cell(*pairs[slot], limits[-1] != "per slot"))
    if reasons and len(reasons) == len(header) - 1:
        return list_table(["Slots"] + header[1:], [["All four"] + [f"{row['note']} by case analysis, no path"
                                                                    for row in reasons]])
    return list_table(header, [limits] + [body[slot] for slot in SLOTS])


def margin(row):
    if row is None or row["value"] is None or row["limit"] is None:
        return None
    if row["item"].endswith("max"):
        return row["limit"] - row["value"]
    return row["value"] - row["limit"]


def least(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def other_corner_cell(table, group, check):
    if held(table, group) is not None:
        return "held constant, no path"
    pairs = [side_rows(table, group, check, slot) for slot in SLOTS]
    rows = [row for pair in pairs for row in pair]
    slack = least([pair[1]["value"] if pair[1] else None for pair in pairs])
    room = least([margin(pair[0]) for pair in pairs])
    failed = [f"{row['instance']}" for row in rows if row is not None and row["verdict"] == "FAIL"]
    text = f"{ns(slack)} / {ns(room)}, {mark(rows)}"
    return f"{text} at {', '.join(sorted(set(failed)))}" if failed else text


def skew_cell(tables, group, keys):
    worst, limit, marks, reasons = None, None, [], set()
    for key in keys:
        table = tables[key]
        if held(table, group) is not None:
            continue
        for slot in SLOTS:
            row = table.need(f"{group} skew", slot)
            if row is None:
                marks.append(None)
                continue
            limit = row["limit"]
            if row["value"] is None:
                reasons.add(row["note"])
                continue
            marks.append(row)
            if worst is None or row["value"] > worst[0]:
                worst = (row["value"], slot)
    if None in marks:
        return "no figure"
    if worst is None:
        return "; ".join(sorted(reasons)) or "held constant, no path"
    return f"{ns(worst[0])} at {worst[1]} (limit {ns(limit)}), {mark(marks)}"


def own_clock_table(tables, group, keys):
    """Offset registers counted from their own clock pins, where a table gives them"""
    rows = []
    for slot in SLOTS:
        cells = [slot]
        for key in keys:
            table = tables[key]
            found = []
            for kind in ("arrival", "needs"):
                for side in ("max", "min"):
                    row = table.get(f"{group} {kind} {side}, own clock", slot)
                    if row is not None:
                        found.append(f"{side} {ns(row['value'])} (limit {ns(row['limit'])})")
            cells.append(", ".join(found) or "none")
        rows.append(cells)
    if all(cell == "none" for row in rows for cell in row[1:]):
        return []
    header = ["Slot"] + [f"{mode}, {corner}" for mode, corner in keys]
    return (paragraph("The offset registers of the group, which the partition's sign-off file lists, "
                      "get the same figures from their own clock pins, against the limit moved by their "
                      "offset from the mean. These rows carry no verdict.")
            + list_table(header, rows))


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip())
    parser.add_argument("--flat", required=True, type=Path, help="folder of the flat tables, one folder per mode")
    parser.add_argument("--commit-file", required=True, type=Path)
    parser.add_argument("--run", required=True, help="run name, for example 'runs 15'")
    parser.add_argument("--output", required=True, type=Path)
    parser.add_argument("--signoff", type=Path, help="sign-off folder of both levels, by default beside --flat")
    parser.add_argument("--views", type=Path, help="partition views, by default under the build folder")
    parser.add_argument("--control-mode", default="", help="mode that times the test controls, kept apart")
    args = parser.parse_args()
    build = args.flat.parent
    signoff = args.signoff or build / "signoff"
    views = args.views or build / "flow" / "wbm_port" / "views"

    # Check the run and the commit
    run = args.run.strip()
    if not run:
        problem("the run name is empty")
    commit = None
    if not args.commit_file.is_file():
        problem(f"no commit file {args.commit_file}")
    else:
        lines = args.commit_file.read_text().splitlines()
        if len(lines) != 1 or not re.match(r"^[0-9a-f]{40}(-dirty)?$", lines[0]):
            problem(f"{args.commit_file}: not one line of 40 hex digits with an optional -dirty")
        else:
            commit = lines[0]
            report(f"run {run}, layouts of commit {commit}")

    # Read every table
    keys = [(mode, corner) for mode in MODES for corner in CORNERS]
    control_keys = [(args.control_mode, corner) for corner in CORNERS] if args.control_mode else []
    if args.control_mode in MODES:
        problem(f"the test controls' mode {args.control_mode} is one of the table's own modes")
        control_keys = []
    tables = {key: Table(*key, args.flat / key[0] / f"{key[1]}.tsv") for key in keys + control_keys}
    for table in tables.values():
        table.read()
    spefs = {}
    for key, table in tables.items():
        if table.readable:
            spefs[key[1]] = check_parasitics(table, signoff)
    pins = read_pins(views / "wbm_port.lef")
    report(f"read {len(pins)} signal pins from {views / 'wbm_port.lef'}")
    members = assign_pins(pins)
    published = read_views(views)
    if not all(table.readable for table in tables.values()):
        problem("a table is missing or unreadable, so no budget table is written")
        return 1

    # Open the document
    corners_text = {}
    for corner in CORNERS:
        found = re.match(r"^[a-z]+_([0-9]+)p([0-9]+)V_(m?)([0-9]+)C$", SPEF[corner])
        corners_text[corner] = f"{found.group(1)}.{found.group(2)} V, {'-' if found.group(3) else ''}{found.group(4)} C"
    built = commit.replace("-dirty", "") if commit else "unknown"
    dirty = " with changes that were not committed" if commit and commit.endswith("-dirty") else ""
    out = [".. Generated by scripts/budget_table.py (make budget-table) from the flat timing tables; do not edit.", ""]
    out += heading("Partition port budget table", "=")
    out += paragraph(
        f"This table was generated for {run} from the layouts built at commit {built}{dirty}. It gives the "
        f"flat timing of every pin group of ``wbm_port`` in its four slots, ``u_port0`` (northmost) to "
        f"``u_port3`` (southmost), in {' and '.join(MODES)} modes, at the slow corner "
        f"({corners_text['slow']}) for setup and the fast corner ({corners_text['fast']}) for hold, on "
        f"sign-off's extraction of the final layouts of both levels.")
    out += paragraph(
        "Figures are in ns. The first row of a table gives the limit, and each slot's row gives the measured "
        "figure, the worst slack of the paths through the group and the verdict, which is PASS only when both "
        "meet their limits. An input's figure is its arrival at the partition pin, counted from the mean clock "
        "arrival at the partition's registers of its clock, or from the clock's edge at the partition's "
        "``rx_clk`` pin where the limit says so. An output's figure is the time from that reference to the "
        "pin, and its limit is what the budget leaves inside the partition of the cycle after the clock "
        "uncertainty. The budgets and the top's share of each are given in the partition port budgets "
        "document, section Budgets.")

    # Port groups by section
    checks = (("setup", "slow"), ("hold", "fast"))
    titles = {"data": "Data and handshake ports", "scan": "Scan ports", "control": "Test controls"}
    for section in ("data", "scan", "control"):
        out += heading(titles[section], "-")
        if section == "control" and all(held(tables[key], "scan_en... in") for key in keys):
            out += paragraph(
                "Sign-off holds ``scan_en`` and ``test_mode`` constant by case analysis in "
                f"{' and '.join(MODES)} modes, so no path through them is timed there.")
            if control_keys:
                out += paragraph("Their figures in the flows' mode, in which both are free, follow the table.")
            else:
                out += paragraph("Flat timing in the flows' mode, in which both are free, times them against "
                                 "the flows' budgets (``make flat-modes``).")
        for _, group, title, clock, direction, _ in [entry for entry in GROUPS if entry[0] == section]:
            out += heading(title, "~")
            names = bus_names(members.get(group, []))
            out += paragraph(f"{', '.join(names)} ({pins_text(len(members.get(group, [])))}, "
                             f"{'in' if direction == 'INPUT' else 'out'}, ``{clock}``).")
            out += group_table(tables, group, MODES, checks)
            out += own_clock_table(tables, group, keys)

    # Test controls where they are free
    control_group = "scan_en... in"
    if control_keys:
        mode = args.control_mode
        out += heading(f"Scan enable and test mode in the flows' mode ({mode})", "~")
        skew = skew_cell(tables, control_group, control_keys)
        skew = f"The largest skew across the pins is {skew}." if skew[0].isdigit() else f"The skew check reports {skew}."
        out += paragraph(
            "The flows' constraints leave both test controls free, and only that mode times them. Its "
            f"figures count against the flows' budgets and are kept apart from the sign-off modes above. {skew}")
        out += group_table(tables, control_group, [mode], (("setup", "slow"), ("hold", "fast"),
                                                           ("setup", "fast"), ("hold", "slow")))
        out += own_clock_table(tables, control_group, control_keys)
        others = [(key, row) for key in control_keys for row in tables[key].failures()
                  if group_row_name(row["item"])[0] != control_group]
        if others:
            out += paragraph(f"These rows outside the test controls fail in the flows' mode too:")
            for (_, corner), row in others:
                note = f" (``{row['note']}``)" if row["note"] else ""
                out.append(f"- {row['item']} at {row['instance']}, {corner} corner, {ns(row['value'])} against "
                           f"{ns(row['limit'])}{note}")
            out.append("")

    # The other corners and the skew
    out += heading("Other corners and skew", "-")
    out += paragraph(
        "Hold is checked at the slow corner and setup at the fast corner too. Each cell gives the least "
        "slack and the least margin to the limit over the four slots. The skew is the largest difference in "
        "clock arrival between registers of one clock on the two sides of a pin, in any slot, mode or corner.")
    header = ["Group"] + [f"{mode}, {check}, {corner}" for mode in MODES
                          for check, corner in (("setup", "fast"), ("hold", "slow"))] + ["Skew"]
    rows = []
    for _, group, title, *_ in GROUPS:
        rows.append([title] + [other_corner_cell(tables[(mode, corner)], group, check) for mode in MODES
                               for check, corner in (("setup", "fast"), ("hold", "slow"))]
                    + [skew_cell(tables, group, keys)])
    out += list_table(header, rows)

    # Clocks
    out += heading("Clocks", "-")
    out += paragraph(
        "The partition publishes the mean insertion of each clock at every corner. The Liberty views give "
        "the clock tree path from the pin to the earliest and the latest register at the smallest input "
        "transition of their tables.")
    rows = []
    for clock in CLOCKS:
        cells = [f"``{clock}``"]
        for corner in VIEW_CORNERS:
            mean = published.get((clock, corner))
            low, high = published.get((clock, corner, "min")), published.get((clock, corner, "max"))
            text = ns(mean)
            if low and high:
                text += f" (tree {ns(low[0])} to {ns(high[0])} at {low[1]:g} ns)"
            cells.append(text)
        rows.append(cells)
    out += list_table(["Clock"] + [f"Published, {corner}" for corner in VIEW_CORNERS], rows)

    out += heading("Core clock", "~")
    out += paragraph(
        f"``core_clk`` ({pins_text(len(members.get('core_clk', [])))}). Each slot's figure is the mean arrival at its "
        "registers in the flat design, and the offset is that mean less the mean at the top's registers, "
        "which the top's share of every ``core_clk`` budget assumes.")
    header, limits, body = ["Slot"], ["Limit"], {slot: [slot] for slot in ("Top",) + SLOTS}
    for mode, corner in keys:
        table = tables[(mode, corner)]
        header.append(f"{mode}, {corner}")
        offsets = {slot: table.need("insertion offset core_clk", slot) for slot in SLOTS}
        found = {row["limit"] for row in offsets.values() if row is not None}
        limits.append(f"published {ns(published.get(('core_clk', corner)))}, offset at most "
                      f"{ns(found.pop()) if len(found) == 1 else 'per slot'}")
        top = table.need("insertion core_clk", "top")
        reference = table.need("port reference core_clk", "top")
        body["Top"].append(f"{ns(top['value']) if top else 'no figure'}, port reference "
                           f"{ns(reference['value']) if reference else 'none'}")
        for slot in SLOTS:
            insertion = table.need("insertion core_clk", slot)
            offset = offsets[slot]
            body[slot].append(f"{ns(insertion['value']) if insertion else 'no figure'}, offset "
                              f"{ns(offset['value']) if offset else 'none'}, {mark([offset])}")
    out += list_table(header, [limits] + [body[slot] for slot in ("Top",) + SLOTS])

    out += heading("Receive clock", "~")
    references = [tables[key].need(f"port reference rx{index}_clk", "top") for key in keys for index in range(len(SLOTS))]
    unregistered = all(row is not None and row["value"] is None for row in references)
    out += paragraph(
        f"``rx_clk`` ({pins_text(len(members.get('rx_clk', [])))}). Each slot gets its own receive clock "
        f"(``rx0_clk`` to ``rx{len(SLOTS) - 1}_clk``). "
        + ("The top has no register of these clocks, so their budgets count from the clock's edge at the die "
           "pin. " if unregistered else "")
        + "Each slot's figure is the edge at the partition's ``rx_clk`` pin and the mean arrival at its "
        "registers. These rows carry no verdict.")
    header, limits, body = ["Slot"], ["Published"], {slot: [slot] for slot in SLOTS}
    for mode, corner in keys:
        table = tables[(mode, corner)]
        header.append(f"{mode}, {corner}")
        limits.append(f"{ns(published.get(('rx_clk', corner)))} from the pin")
        for index, slot in enumerate(SLOTS):
            edge = table.need("clock edge at rx_clk pin", slot)
            insertion = table.need(f"insertion rx{index}_clk", slot)
            reference = table.need(f"port reference rx{index}_clk", "top")
            text = f"pin {ns(edge['value']) if edge else 'none'}, registers {ns(insertion['value']) if insertion else 'none'}"
            if reference is not None and reference["value"] is not None:
                text += f", top reference {ns(reference['value'])}"
            body[slot].append(text)
    out += list_table(header, [limits] + [body[slot] for slot in SLOTS])

    # Resets
    out += heading("Resets", "-")
    out += paragraph(
        "Both resets are asynchronous. Each is bounded by one period of its own clock to the first stage of "
        "its synchronizer, and its hold is cut by the constraints, so no hold figure exists. The figure is "
        "the slack of that bound at each corner.")
    for reset, clock in RESETS:
        out += heading(f"``{reset}``", "~")
        out += paragraph(f"``{reset}`` ({pins_text(len(members.get(reset, [])))}, in, bounded on ``{clock}``).")
        header, limits, body = ["Slot"], ["Limit"], {slot: [slot] for slot in SLOTS}
        for mode, corner in keys:
            table = tables[(mode, corner)]
            header.append(f"{mode}, bound, {corner}")
            rows = {slot: table.need(f"{reset} bound slack", slot) for slot in SLOTS}
            notes = {short_note(row["note"]) for row in rows.values() if row is not None and row["note"]}
            limits.append(f"slack at least 0.000, {', '.join(sorted(notes)) or 'hold not cut'}")
            for slot in SLOTS:
                row = rows[slot]
                body[slot].append(f"{ns(row['value'])}, {mark([row])}" if row else "no figure")
        out += list_table(header, [limits] + [body[slot] for slot in SLOTS])

    # Whole design
    out += heading("Whole design", "-")
    out += paragraph(
        "These rows check the flat run itself and give the worst paths of the whole design in each mode "
        "and corner.")
    header = ["Check"] + [f"{mode}, {corner}" for mode, corner in keys]
    rows = []
    explained = {}
    for item, instance in (("parasitics extracted", "top"), ("loaded nets without parasitics", "all"),
                           ("top clock trees built", "top"), ("insertion ring_clk", "top"),
                           ("port reference ring_clk", "top")) + tuple((item, "all") for item in DESIGN_ROWS):
        cells = [item[0].upper() + item[1:]]
        for key in keys:
            row = tables[key].need(item, instance)
            if row is None:
                cells.append("no figure")
                continue
            if row["value"] is None:
                text = short_note(row["note"])
                if text != row["note"]:
                    explained.setdefault((short_note(row["note"]), row["note"]), []).append(" ".join(key))
            elif item == "loaded nets without parasitics":
                text = f"{row['value']:g}"
            else:
                text = ns(row["value"])
            if row["item"].startswith("worst") and row["note"]:
                text += f", {short_note(row['note'])}"
            text = ", ".join(word for word in (text, row["verdict"] if row["verdict"] != "INFO" else "") if word)
            cells.append(text)
        rows.append(cells)
    cells = ["Offset registers"]
    for key in keys:
        found = [tables[key].need("offset registers", slot) for slot in SLOTS]
        counts = sorted({f"{row['value']:g}" for row in found if row is not None and row["value"] is not None})
        cells.append(f"{', '.join(counts)} in each slot, {mark(found)}")
    rows.append(cells)
    out += list_table(header, rows)
    for (short, note), where in explained.items():
        out += paragraph(f"{short[0].upper() + short[1:]} in {' and '.join(where)}{note[len(short):]}.")
    out += paragraph("The parasitics of each level were read from sign-off's extraction:")
    for corner in CORNERS:
        files = spefs.get(corner, {})
        out.append(f"- {corner}: " + ", ".join(f"``{level}/parasitics/{path.name}``" for level, path in files.items()))
    out.append("")

    # Account for every row
    for key in keys:
        table = tables[key]
        for row in table.unplaced():
            problem(f"{table.path}:{row['line']}: row '{row['item']}' at {row['instance']} has no place in the table")
    for key in control_keys:
        table = tables[key]
        for row in table.unplaced():
            if group_row_name(row["item"])[0] == control_group:
                problem(f"{table.path}:{row['line']}: row '{row['item']}' at {row['instance']} has no place in the table")
    for key in keys + control_keys:
        for row in tables[key].failures():
            misses.append(row)
            report(f"{tables[key].path}:{row['line']}: FAIL {row['item']} at {row['instance']}")

    # Write the table unless an input was unusable
    if problems:
        report(f"{len(problems)} {'problem' if len(problems) == 1 else 'problems'} with the inputs, so no budget table is written")
        return 1
    while out[-1] == "":
        out.pop()
    args.output.write_text("\n".join(out) + "\n")
    report(f"wrote {args.output}, {len(out)} lines")
    # Tell a table with failing rows from an unusable input
    if misses:
        report(f"{len(misses)} {'row fails' if len(misses) == 1 else 'rows fail'}")
        return 3
    report("every port group meets its budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())

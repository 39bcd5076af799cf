#!/usr/bin/env python3
"""Static IR drop of both levels"""

import argparse
import hashlib
import json
import re
import sys
import tomllib
from pathlib import Path

LEVELS = ("wbm_port", "cedar_wbm")
RAILS = ("VDD", "VSS")

# Partition and top drops add, so the specification's 3% per rail holds their sum
SUM_LIMIT_PCT = 3.0

DROP_TEXT = re.compile(r"^([0-9.eE+-]+) % \(at most ([0-9.eE+-]+)\), ([0-9.eE+-]+) mV at (.+)$")
COMMIT = re.compile(r"^[0-9a-f]{40}(-dirty)?$")


class ReportError(Exception):
    pass


def read_commit(path):
    if not path.is_file():
        raise ReportError(f"no layout commit file {path}")
    lines = path.read_text().splitlines()
    if len(lines) != 1 or not COMMIT.match(lines[0].strip()):
        raise ReportError(f"{path} must hold one commit of 40 hex digits, optionally with -dirty")
    return lines[0].strip()


def read_limit(path):
    try:
        limits = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"cannot read {path}: {error}")
    value = limits.get("limits", {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise ReportError(f"{path} has no [limits] ir_drop_pct")
    return float(value)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_level(level, report_path, limit, root, problems):
    """Return {rail: (pct, mv, where)} and the lines that describe the report."""
    try:
        report = json.loads(report_path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        problems.append(f"{level}: cannot read {report_path}: {error}")
        return {}, []
    notes = []

    # Check that the report is the level's and passed
    if report.get("top") != level:
        problems.append(f"{level}: {report_path} is the report of {report.get('top')!r}")
    verdict = report.get("verdict")
    if verdict != "PASS":
        problems.append(f"{level}: {report_path} has verdict {verdict!r}, not PASS")
    ir_check = report.get("checks", {}).get("ir")
    if not isinstance(ir_check, dict):
        problems.append(f"{level}: {report_path} has no ir check")
        return {}, notes
    if ir_check.get("status") != "pass":
        problems.append(f"{level}: the ir check of {report_path} has status {ir_check.get('status')!r}")
    notes.append(f"{level}: {report_path}, verdict {verdict}, ir check {ir_check.get('status')}")
    notes.extend(f"  {note}" for note in ir_check.get("notes", []))

    # Check that the report was made from the final layout
    layout = f"build/flow/{level}/final/6_final.def"
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        problems.append(f"{level}: {report_path} lists no input {layout}")
    elif not (root / layout).is_file():
        problems.append(f"{level}: no layout {root / layout}")
    elif sha256(root / layout) != recorded:
        problems.append(f"{level}: {layout} has changed since {report_path} was made")
    else:
        notes.append(f"  made from {layout} as it stands (sha256 {recorded[:12]})")

    # Take the supply from the level's figures, which give its worst rail in both units
    figures = report.get("figures", {})
    figure_pct, figure_mv = figures.get("ir_drop_pct"), figures.get("ir_drop_mv")
    if not all(isinstance(value, (int, float)) for value in (figure_pct, figure_mv)) or figure_pct <= 0:
        problems.append(f"{level}: {report_path} lacks the figures ir_drop_pct and ir_drop_mv")
        return {}, notes
    supply_mv = figure_mv / figure_pct * 100
    notes.append(f"  supply {supply_mv / 1000:.3f} V")

    # Parse each rail's item
    items = {item.get("name"): item for item in ir_check.get("items", [])}
    rails = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            problems.append(f"{level} {rail}: {report_path} has no item drop/{rail}")
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            problems.append(f"{level} {rail}: cannot parse drop/{rail}: {item.get('text')!r}")
            continue
        pct, stated_limit, mv = (float(match.group(number)) for number in (1, 2, 3))
        if abs(stated_limit - limit) > 1e-9:
            problems.append(f"{level} {rail}: sign-off judged against {stated_limit}%, the limits file says {limit}%")
        if item.get("status") != "pass":
            problems.append(f"{level} {rail}: item drop/{rail} has status {item.get('status')!r}")

        # The item rounds its millivolts to three digits
        exact_mv = pct * supply_mv / 100
        if abs(mv - exact_mv) > 0.006 * exact_mv + 0.001:
            problems.append(f"{level} {rail}: {mv} mV disagrees with {pct}% of {supply_mv:.1f} mV")
        rails[rail] = (pct, exact_mv, match.group(4))

    # The level's figure must be its worst rail
    if len(rails) == len(RAILS):
        worst = max(pct for pct, _, _ in rails.values())
        if abs(figure_pct - worst) > 1e-5:
            problems.append(f"{level}: figure ir_drop_pct {figure_pct} is not the worst rail's {worst}")
    return rails, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--partition-report", type=Path)
    parser.add_argument("--top-report", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    reports = {
        "wbm_port": args.partition_report or args.build / "signoff/wbm_port/report.json",
        "cedar_wbm": args.top_report or args.build / "signoff/cedar_wbm/report.json",
    }

    problems = []
    if not args.run.strip():
        problems.append("no run name")
    try:
        commit = read_commit(args.build / "build_commit.txt")
    except ReportError as error:
        problems.append(str(error))
        commit = "unknown"

    # Read each level
    limits, drops, described = {}, {}, []
    for level in LEVELS:
        try:
            limits[level] = read_limit(args.root / "signoff" / f"{level}.limits.toml")
        except ReportError as error:
            problems.append(str(error))
            continue
        print(f"ir-report: reading {reports[level]}")
        drops[level], notes = read_level(level, reports[level], limits[level], args.root, problems)
        described.extend(notes)

    # Rows per level and rail
    rows, failed = [], 0
    for level in LEVELS:
        for rail in RAILS:
            if rail not in drops.get(level, {}):
                continue
            pct, mv, where = drops[level][rail]
            verdict = "PASS" if pct <= limits[level] else "FAIL"
            failed += verdict == "FAIL"
            if verdict == "FAIL":
                problems.append(f"{level} {rail}: drop {pct:.4f}% above the limit of {limits[level]}%")
            rows.append(f"{level:<10} {rail:<4} {mv:>9.3f} {pct:>9.4f} {limits[level]:>9.1f}  {verdict:<7} {where}")

    # Sum of both levels per rail
    sums = []
    for rail in RAILS:
        if not all(rail in drops.get(level, {}) for level in LEVELS):
            continue
        part_pct, part_mv, _ = drops["wbm_port"][rail]
        top_pct, top_mv, _ = drops["cedar_wbm"][rail]
        total = part_pct + top_pct
        verdict = "PASS" if total <= SUM_LIMIT_PCT else "FAIL"
        failed += verdict == "FAIL"
        if verdict == "FAIL":
            problems.append(f"sum {rail}: drop {total:.4f}% above {SUM_LIMIT_PCT}%")
        sums.append(f"{rail:<4} {part_pct:>9.4f} {top_pct:>9.4f} {total:>9.4f} {part_mv + top_mv:>9.3f} "
                    f"{SUM_LIMIT_PCT:>9.1f}  {verdict}")

    limit_line = ", ".join(f"{level} {limit}%" for level, limit in limits.items())
    out = [
        "Static IR drop of both levels",
        f"Generated by scripts/ir_report.py (make ir-report) for {args.run.strip() or '(no run name)'},",
        f"on the layouts built at commit {commit}; do not edit.",
        "",
        f"Limits per rail: {limit_line}, from the levels' limits files,",
        f"and {SUM_LIMIT_PCT}% for the sum of both levels, the specification's static IR drop.",
        "",
        "Sign-off results read",
        *described,
        "",
        "Level      Rail Drop (mV)  Drop (%) Limit (%)  Verdict Worst point",
        *rows,
        "",
        "The sum adds each level's worst point wherever it lies, so it bounds the",
        "drop at every cell of each of the four partitions.",
        "",
        "Rail  wbm_port cedar_wbm   Sum (%)  Sum (mV) Limit (%)  Verdict",
        *sums,
        "",
    ]
    out.extend(f"FAIL {problem}" for problem in problems)
    passed = len(rows) + len(sums) - failed
    out.append(f"ir-report: {passed} passed, {len(problems)} failed")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(out) + "\n")
    for line in out[-len(problems) - 1:]:
        print(line)
    print(f"ir-report: wrote {args.output}")

    # Every level and rail must have its row
    if len(rows) != len(LEVELS) * len(RAILS) or len(sums) != len(RAILS):
        if not problems:
            print("ir-report: FAIL rows are missing")
        return 1
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

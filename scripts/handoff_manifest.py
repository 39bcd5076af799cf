#!/usr/bin/env python3
# Hand-off manifest

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

LEVEL_NAMES = {
    "wbm_port": "partition",
    "cedar_wbm": "top",
}
VIEW_CORNERS = {
    "slow": ("slow_1p08V_125C", "1.08 V, 125 C"),
    "typ": ("typ_1p20V_25C", "1.20 V, 25 C"),
    "fast": ("fast_1p32V_m40C", "1.32 V, -40 C"),
}
MANIFEST = "MANIFEST.txt"
CHECKSUMS = "SHA256SUMS"
COMMIT_PATTERN = re.compile(r"^[0-9a-f]{40}(-dirty)?$")


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_layout_commit(build):
    path = os.path.join(build, "build_commit.txt")
    if not os.path.isfile(path):
        raise HandoffError(f"no layout commit file {path}")
    with open(path) as stream:
        lines = stream.read().splitlines()
    if len(lines) != 1 or not COMMIT_PATTERN.match(lines[0].strip()):
        raise HandoffError(f"{path} must hold one commit of 40 hex digits, optionally with -dirty")
    return lines[0].strip()


def read_repository_commit(root):
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "-C", root, "status", "--porcelain"], check=True,
                                capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"cannot read the commit of {root}: {error}")
    if not COMMIT_PATTERN.match(head):
        raise HandoffError(f"git rev-parse HEAD gave '{head}'")
    return head + ("-dirty" if status.strip() else "")


def read_signoff(build, level):
    path = os.path.join(build, "signoff", level, "report.json")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise HandoffError(f"cannot read the sign-off report of {level}: {error}")
    for key in ("verdict", "release", "inputs"):
        if key not in report:
            raise HandoffError(f"{path} has no '{key}'")
    if report.get("name") != level:
        raise HandoffError(f"{path} is the report of '{report.get('name')}', not {level}")
    return path, report


def signoff_label(report):
    release = "release run" if report["release"] is True else "not a release run"
    return f"SIGNOFF {report['verdict']}, {release}"


def build_path(build, recorded):
    # Sign-off records its inputs relative to the project root, where build/ is the build folder
    if recorded.startswith("build/"):
        return os.path.join(build, recorded[len("build/"):])
    return None


def check_signed(args):
    commit = read_layout_commit(args.build)
    print(f"handoff: layouts built at commit {commit}")
    for level in args.levels:
        path, report = read_signoff(args.build, level)
        if report["verdict"] != "PASS":
            raise HandoffError(f"{level}: sign-off verdict is {report['verdict']}, not PASS ({path})")
        inputs = report["inputs"]
        if not isinstance(inputs, dict) or not inputs:
            raise HandoffError(f"{path} records no inputs")

        # Require the level's own layout among the signed inputs
        for name in ("6_final.gds", "6_final.def"):
            recorded = f"build/flow/{level}/final/{name}"
            if recorded not in inputs:
                raise HandoffError(f"{level}: sign-off did not check {recorded}")

        # Compare every signed layout and view with the file there now
        compared = 0
        for recorded, digest in sorted(inputs.items()):
            current = build_path(args.build, recorded)
            if current is None:
                continue
            layout = recorded.startswith("build/flow/")
            if not os.path.isfile(current) or sha256(current) != digest:
                if not layout:
                    print(f"handoff: note: {level} {recorded} is not the file that sign-off checked, and is not handed off")
                    continue
                if not os.path.isfile(current):
                    raise HandoffError(f"{level}: {recorded}, which sign-off checked, is missing")
                raise HandoffError(f"{level}: {recorded} differs from the file that sign-off checked")
            if layout:
                compared += 1
            print(f"handoff: {level} {recorded} matches its sign-off")

        # Require the extraction of every view corner
        for corner, (extraction, _) in VIEW_CORNERS.items():
            spef = os.path.join(args.build, "signoff", level, "parasitics", f"{extraction}.spef")
            if not os.path.isfile(spef) or os.path.getsize(spef) == 0:
                raise HandoffError(f"{level}: no sign-off extraction {spef}")
            with open(spef, errors="replace") as stream:
                head = stream.read(4096)
            if not re.search(rf'^\*DESIGN\s+"?{re.escape(level)}"?\s*$', head, re.MULTILINE):
                raise HandoffError(f"{spef} is not an extraction of {level}")
        print(f"handoff: {level} {signoff_label(report)}, {compared} layout files match")


def flat_table(build, mode, corner):
    path = os.path.join(build, "flat", mode, f"{corner}.tsv")
    if not os.path.isfile(path):
        raise HandoffError(f"no flat timing table {path}")
    rows = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            rows.setdefault(fields[0], fields)
    return path, rows


def flat_count(build, mode, corner):
    path, rows = flat_table(build, mode, corner)
    count = rows.get("count")
    if count is None or len(count) != 3 or not all(field.isdigit() for field in count[1:]):
        raise HandoffError(f"{path} has no closing count")
    return int(count[1]), int(count[2])


def check_flat(args):
    for mode in args.flat_modes:
        for corner in args.flat_corners:
            path, rows = flat_table(args.build, mode, corner)
            for level in args.levels:
                item = f"{LEVEL_NAMES[level]} parasitics"
                if item not in rows:
                    raise HandoffError(f"{path} names no {item}")
                named = rows[item][-1]
                signed = os.path.join(args.build, "signoff", level, "parasitics",
                                      f"{VIEW_CORNERS[corner][0]}.spef")
                if not os.path.isfile(signed) or os.path.realpath(named) != os.path.realpath(signed):
                    raise HandoffError(f"{path}: {item} {named} is not sign-off's {signed}")

                # A later sign-off run leaves the table timing an older extraction
                if os.path.getmtime(signed) > os.path.getmtime(path):
                    raise HandoffError(f"{path} is older than {signed}; run the flat timing again")
            passed, failed = flat_count(args.build, mode, corner)
            print(f"handoff: flat {mode} {corner} on sign-off's extraction, {passed} passed, {failed} failed")


def summary_commit(path):
    with open(path) as stream:
        head = stream.read(2048)
    found = re.search(r"at commit ([0-9a-f]{7,40})", head)
    if not found:
        raise HandoffError(f"{path} names no commit")
    return found.group(1)


def expected_rows(args):
    layout_commit = read_layout_commit(args.build)
    handoff_commit = read_repository_commit(args.root)
    run = args.run
    rows = []

    # Views of each level
    for level in args.levels:
        _, report = read_signoff(args.build, level)
        signed = f"sign-off of {level}, SIGNOFF {report['verdict']}"
        role = LEVEL_NAMES[level]
        merged = "four partitions merged" if level == "cedar_wbm" else "memories merged"
        rows.append((f"{level}/{level}.gds", f"GDS of the {role}, {merged}",
                     f"{run} layout, {signed}", layout_commit))
        rows.append((f"{level}/{level}.lef", f"LEF abstract of the {role}", f"{run} layout", layout_commit))
        for corner in args.corners:
            conditions = VIEW_CORNERS[corner][1]
            rows.append((f"{level}/{level}_{corner}.lib", f"Liberty of the {role}, {corner} ({conditions})",
                         f"{run} layout", layout_commit))
        rows.append((f"{level}/{level}.v", f"final netlist of the {role}", f"{run} layout", layout_commit))
        for corner in args.corners:
            extraction = VIEW_CORNERS[corner][0]
            rows.append((f"{level}/{level}_{corner}.spef", f"SPEF of the {role}, {extraction}",
                         signed, layout_commit))
        rows.append((f"{level}/{level}_flow.sdc", f"constraints of the {role}, every mode",
                     "repository", handoff_commit))
        for mode in args.modes:
            rows.append((f"{level}/{level}_{mode}.sdc", f"SDC of the {role}, {mode} mode",
                         f"make handoff, {run}", handoff_commit))

    # Flat timing of both levels
    for mode in args.flat_modes:
        for corner in args.flat_corners:
            passed, failed = flat_count(args.build, mode, corner)
            made = f"flat timing of {run} on sign-off's SPEF"
            rows.append((f"timing/{mode}/{corner}.txt",
                         f"flat checks, {mode} {corner}, {passed} passed, {failed} failed", made, layout_commit))
            rows.append((f"timing/{mode}/{corner}.setup.txt", f"flat worst setup paths, {mode} {corner}",
                         made, layout_commit))
            rows.append((f"timing/{mode}/{corner}.hold.txt", f"flat worst hold paths, {mode} {corner}",
                         made, layout_commit))
    summary = os.path.join(args.root, "runs", "flat_summary.txt")
    rows.append(("timing/flat_summary.txt", "flat timing summary, every mode and corner",
                 f"scripts/flat_summary.py at commit {summary_commit(summary)}", handoff_commit))

    # Reports and tables generated for the hand-off
    rows.append(("budget_table.rst", "budget and flat result of every partition port group",
                 f"scripts/budget_table.py, {run}", handoff_commit))
    rows.append(("pin_order.rst", "pin orders of the partition and the die edges",
                 f"scripts/pin_order.py, checked against the {run} layouts", handoff_commit))
    rows.append(("ir_report.txt", "static IR drop per rail at each level and their sum",
                 f"scripts/ir_report.py, {run}", handoff_commit))
    rows.append(("one_abstract.txt", "four slots served by one partition abstract",
                 f"scripts/one_abstract.py, {run}", handoff_commit))
    return rows, layout_commit, handoff_commit


def folder_files(folder):
    found = set()
    for directory, _, names in os.walk(folder):
        for name in names:
            found.add(os.path.relpath(os.path.join(directory, name), folder))
    return found - {MANIFEST, CHECKSUMS}


def compare(listed, present, where):
    missing = sorted(set(listed) - present)
    stray = sorted(present - set(listed))
    for path in missing:
        print(f"handoff: {path} is missing, though {where} lists it")
    for path in stray:
        print(f"handoff: {path} is not in the manifest")
    if missing or stray:
        raise HandoffError(f"{len(missing)} files missing and {len(stray)} not in the manifest")


def write_manifest(args):
    if not args.run:
        raise HandoffError("no run name")
    rows, layout_commit, handoff_commit = expected_rows(args)
    compare([row[0] for row in rows], folder_files(args.dir), "the hand-off")

    # Write the header, then one aligned row per file
    lines = [f"Cedar-WBM hand-off of {args.run}", ""]
    lines.append(f"Layouts built at commit {layout_commit}.")
    lines.append(f"Hand-off written at commit {handoff_commit}.")
    for level in args.levels:
        _, report = read_signoff(args.build, level)
        lines.append(f"Sign-off of {level}: {signoff_label(report)} (signoff {report.get('version', '?')}).")
    lines.append(f"{CHECKSUMS} holds the checksum of every file below and of this manifest.")
    lines.append("")
    header = ("File", "Contents", "Made by", "Commit")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    for row in [header, tuple("-" * len(field) for field in header)] + rows:
        lines.append("  ".join(field.ljust(width) for field, width in zip(row, widths)) + "  " + row[3])
    with open(os.path.join(args.dir, MANIFEST), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff: {MANIFEST} lists {len(rows)} files")


def listed_files(folder):
    path = os.path.join(folder, MANIFEST)
    if not os.path.isfile(path):
        raise HandoffError(f"no {path}")
    with open(path) as stream:
        lines = stream.read().splitlines()
    rule = [number for number, line in enumerate(lines) if line.startswith("----")]
    if len(rule) != 1:
        raise HandoffError(f"{path} has no table")
    listed = []
    for line in lines[rule[0] + 1:]:
        fields = re.split(r"\s{2,}", line.strip())
        if len(fields) != 4 or not COMMIT_PATTERN.match(fields[3]):
            raise HandoffError(f"{path}: cannot read the row '{line}'")
        listed.append(fields[0])
    if not listed:
        raise HandoffError(f"{path} lists no files")
    return listed


def check_manifest(args):
    listed = listed_files(args.dir)
    compare(listed, folder_files(args.dir), MANIFEST)

    # Hold the checksums to the manifest and to the files
    path = os.path.join(args.dir, CHECKSUMS)
    if not os.path.isfile(path):
        raise HandoffError(f"no {path}")
    sums = {}
    with open(path) as stream:
        for line in stream:
            found = re.match(r"^([0-9a-f]{64}) [ *](.+)$", line.rstrip("\n"))
            if not found:
                raise HandoffError(f"{path}: cannot read the line '{line.rstrip()}'")
            sums[os.path.normpath(found.group(2))] = found.group(1)
    wanted = set(listed) | {MANIFEST}
    for name in sorted(wanted - set(sums)):
        print(f"handoff: {name} is not in {CHECKSUMS}")
    for name in sorted(set(sums) - wanted):
        print(f"handoff: {CHECKSUMS} lists {name}, which is not in the manifest")
    if set(sums) != wanted:
        raise HandoffError(f"{CHECKSUMS} and {MANIFEST} differ")
    for name, digest in sorted(sums.items()):
        if sha256(os.path.join(args.dir, name)) != digest:
            raise HandoffError(f"{name} does not match its checksum")
    print(f"handoff: {len(listed)} files and {MANIFEST} match the manifest and {CHECKSUMS}")


def print_expected(args):
    for row in expected_rows(args)[0]:
        print(row[0])


def main():
    parser = argparse.ArgumentParser(description="Check the inputs of the hand-off and write or check its manifest")
    parser.add_argument("action", choices=["signed", "flat", "expected", "write", "check"])
    parser.add_argument("--dir", help="hand-off folder")
    parser.add_argument("--build", help="build folder")
    parser.add_argument("--root", help="repository")
    parser.add_argument("--run", default="", help="run name")
    parser.add_argument("--levels", default="wbm_port cedar_wbm")
    parser.add_argument("--corners", default="slow typ fast", help="corners of the views")
    parser.add_argument("--modes", default="func shift", help="modes of the SDC")
    parser.add_argument("--flat-modes", default="func shift flow")
    parser.add_argument("--flat-corners", default="slow fast")
    args = parser.parse_args()
    args.run = " ".join(args.run.split())
    for option in ("levels", "corners", "modes", "flat_modes", "flat_corners"):
        setattr(args, option, getattr(args, option).split())
    needed = {
        "signed": ["build"],
        "flat": ["build"],
        "expected": ["build", "root"],
        "write": ["dir", "build", "root"],
        "check": ["dir"],
    }[args.action]
    for option in needed:
        if not getattr(args, option):
            parser.error(f"{args.action} needs --{option}")

    try:
        if any(level not in LEVEL_NAMES for level in args.levels):
            raise HandoffError(f"levels must be among {' '.join(LEVEL_NAMES)}")
        if any(corner not in VIEW_CORNERS for corner in args.corners + args.flat_corners):
            raise HandoffError(f"corners must be among {' '.join(VIEW_CORNERS)}")
        {"signed": check_signed, "flat": check_flat, "expected": print_expected,
         "write": write_manifest, "check": check_manifest}[args.action](args)
    except HandoffError as error:
        print(f"handoff: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

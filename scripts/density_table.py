#!/usr/bin/env python3
"""Write the table of each layer's density at both levels.

Runs the kit's density deck (KLayout) on each level's GDS, or reads the logs
of earlier runs (--log), and writes an reStructuredText table of the global
density of every layer that the deck reports, with the deck's bounds. The
table is generated: doc/density.rst says so in its first lines.

It fails, and writes no table, when the deck fails or times out, when a
layer that the kit's rules bound is missing from a log, when a density line
cannot be read, or when a layer lies outside its bounds.

usage: density_table.py --level NAME GDS [--level ...] --deck DECK --out RST
       density_table.py --level NAME LOG --log ... --out RST
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LINE = re.compile(r":\s*(\S+)\s+Density % =\s*([0-9.]+)%\s*\[(.*)\]\s*$")
BOUND = re.compile(r"^(Min|Max) = ([0-9.]+)%$")


def parse(log_path):
    """Layer -> (density, min, max) from the deck's log; errors as a list."""
    found = {}
    errors = []
    text = Path(log_path).read_text(errors="replace") if Path(log_path).exists() else None
    if text is None:
        return found, [f"no log {log_path}"]
    for line in text.splitlines():
        if "Density %" not in line:
            continue
        match = LINE.search(line)
        if not match:
            errors.append(f"unread density line: {line.strip()}")
            continue
        layer, value, bounds = match.group(1), float(match.group(2)), match.group(3)
        low = high = None
        for part in bounds.split(","):
            part = part.strip()
            bound = BOUND.match(part)
            if not bound:
                errors.append(f"unread bound '{part}' in: {line.strip()}")
                continue
            if bound.group(1) == "Min":
                low = float(bound.group(2))
            else:
                high = float(bound.group(2))
        found[layer] = (value, low, high)
    if "completed in" not in text:
        errors.append(f"the deck did not complete: {log_path}")
    for layer in LAYERS:
        if layer not in found:
            errors.append(f"no density for {layer} in {log_path}")
    return found, errors


def run_deck(deck, gds, cell, folder, threads, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / f"{cell}_density.log"
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={cell}",
               "-rd", f"report={folder / (cell + '_density.lyrdb')}", "-rd", f"log={log}",
               "-rd", f"threads={threads}"]
    print("density-table: " + " ".join(command), flush=True)
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return log, [f"the deck timed out after {timeout} s on {gds}"]
    except FileNotFoundError:
        return log, ["no klayout on PATH"]
    (folder / f"{cell}_density.out").write_bytes(result.stdout)
    if result.returncode != 0:
        return log, [f"the deck exited {result.returncode} on {gds}"]
    return log, []


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "FILE"), required=True)
    parser.add_argument("--log", action="store_true", help="FILE is a log of the deck, not a GDS")
    parser.add_argument("--deck")
    parser.add_argument("--work", default="build/density")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--run", default="", help="the run that made the layouts")
    parser.add_argument("--commit", default="")
    parser.add_argument("--out")
    args = parser.parse_args()

    results = {}
    failures = []
    for name, path in args.level:
        if args.log:
            log, errors = path, []
        else:
            if not args.deck or not Path(args.deck).exists():
                sys.exit(f"density-table: FAIL no density deck {args.deck}")
            if not Path(path).exists():
                failures.append(f"{name}: no GDS {path}")
                continue
            log, errors = run_deck(args.deck, path, name, Path(args.work), args.threads, args.timeout)
        found, parse_errors = parse(log)
        for error in errors + parse_errors:
            failures.append(f"{name}: {error}")
        results[name] = found
        for layer in LAYERS:
            if layer in found:
                value, low, high = found[layer]
                if (low is not None and value < low) or (high is not None and value > high):
                    failures.append(f"{name}: {layer} at {value:.2f} % lies outside "
                                    f"[{low if low is not None else '-'}, {high if high is not None else '-'}] %")

    if failures:
        for failure in failures:
            print(f"density-table: FAIL {failure}")
        sys.exit(1)

    names = [name for name, _ in args.level]
    rows = []
    for layer in LAYERS:
        low, high = results[names[0]][layer][1], results[names[0]][layer][2]
        cells = [f"{results[name][layer][0]:.2f}" for name in names]
        rows.append([layer] + cells + [f"{low:.0f}" if low is not None else "",
                                       f"{high:.0f}" if high is not None else ""])
    header = ["Layer"] + [f"{name} %" for name in names] + ["Min %", "Max %"]
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [
        ".. Generated by scripts/density_table.py (make density-table); do not edit.",
        "",
        "Density of each layer",
        "=====================",
        "",
        "Global density of each layer of each level's filled GDS, as the kit's",
        "density deck reports it, with the deck's bounds on the whole layout.",
        f"Layouts: {args.run or 'not named'}, commit {args.commit or 'not named'}.",
        "Every layer lies inside its bounds.",
        "",
        rule,
        " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
        rule,
    ]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    for name in names:
        print(f"density-table: {name}: " + ", ".join(f"{layer} {results[name][layer][0]:.2f}" for layer in LAYERS))
    if args.out:
        Path(args.out).write_text("\n".join(lines))
        print(f"density-table: wrote {args.out}")


if __name__ == "__main__":
    main()

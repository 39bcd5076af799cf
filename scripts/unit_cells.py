#!/usr/bin/env python3
"""Cells per unit of both levels"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Units of each level with their function, as the plan describes them
FUNCTIONS = {
    "wbm_port": {
        "u_landing.u_rx_side": "input registers, header parser, slot write control and descriptors, credit return",
        "u_landing.u_frame_store": "two two-port 1024x32 memories, even and odd words",
        "u_landing.u_slot_crossing": "core side of the slot pointers and the flush handshake",
        "u_landing.u_translate": "RX_ID lookup and checks, page map read, buffer address",
        "u_landing.u_write_path": "frame-store reads, byte aligner, skid buffer, bw_* port",
        "u_landing.u_no_credit_crossing": "count of frames dropped for lack of credit, into core_clk",
        "u_landing.u_closed_drop_crossing": "count of words dropped while closed, into core_clk",
        "u_command_intake": "command register from the top's command bus",
        "u_exchange_table": "per-exchange state in registers",
        "u_exchange_control": "exchange sequencer: commands, aborts, bursts, completion",
        "u_pending_queue": "burst requests waiting for pages, in arrival order",
        "u_page_request": "page requests to the quota arbiter and the grant buffer",
        "u_page_map": "page map memory and its port arbiter",
        "u_land_tally": "landed bytes of each burst, page reports",
        "u_context_memory": "exchange context memory and its port arbiter",
        "u_report_output": "report output register with skid buffer",
        "u_xrdy_builder": "XFER_RDY header and payload words on mac_xrdy_*",
        "u_port_registers": "configuration and counters behind the register bus",
        "u_core_reset_sync": "core_clk reset synchronizer",
        "u_rx_reset_sync": "rx_clk reset synchronizer",
    },
    "cedar_wbm": {
        "u_free_list": "free list of 4,096 pages, head prefetch, tail write-combining",
        "u_quota_arbiter": "per-port page limits, held-page counts, round-robin grants",
        "u_release_queue": "release FIFO, one-cycle in-flight check, push to the free list",
        "u_ring_node": "ring protocol on ring_clk, crossing to core_clk, register bus",
        "u_top_registers": "the top's own registers",
        "u_command_dispatch": "command bus to the partitions",
        "u_report_merge": "merge of the partitions' reports onto cmd_rsp_*",
        "u_read_return": "the two register stages of the read-return bus",
        "u_core_reset_sync": "core_clk reset synchronizer",
        "u_ring_reset_sync": "ring_clk reset synchronizer",
    },
}

# Units that are counted one level down
SPLIT = {"wbm_port": {"u_landing": "rtl/wbm_landing.sv"}}

PARTITION = "wbm_port"
PARTITION_SLOTS = 4

# Groups of cells that no RTL unit holds
CLOCK_TREES = "clock trees"
PORTS = "port buffers"
SPARES = "spare cells"
GROUP_FUNCTIONS = {
    CLOCK_TREES: "clock buffers that layout builds from each clock pin",
    PORTS: "buffers between die ports and partition pins",
    SPARES: "spare islands for metal-only changes, used or free",
}
CLOCK_CELL = re.compile(r"^(clkbuf_|clkload|rx_input_clock_|u_port\d+_clock_delay_)")
SPARE_CELL = re.compile(r"^spare_\d+_")

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
MEMORY = re.compile(r"^RM_IHPSG13_")
COMMIT = re.compile(r"^[0-9a-f]{40}(-dirty)?$")
INSTANCE_RTL = re.compile(r"^\s*(?:wbm_\w+|RM_\w+|sg13g2_\w+)\s*(?:#\s*\([^;]*?\))?\s*(u_\w+)\s*\(", re.M | re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


class CountError(Exception):
    pass


def read_commit(path):
    if not path.is_file():
        raise CountError(f"no layout commit file {path}")
    lines = path.read_text().splitlines()
    if len(lines) != 1 or not COMMIT.match(lines[0].strip()):
        raise CountError(f"{path} must hold one commit of 40 hex digits, optionally with -dirty")
    return lines[0].strip()


def rtl_units(root, level):
    """Return the unit names of a level from its RTL, split where the table says."""
    text = re.sub(r"//[^\n]*", "", (root / "rtl" / f"{level}.sv").read_text())
    units = []
    for name in INSTANCE_RTL.findall(text):
        if name in SPLIT.get(level, {}):
            inner = re.sub(r"//[^\n]*", "", (root / SPLIT[level][name]).read_text())
            units.extend(f"{name}.{child}" for child in INSTANCE_RTL.findall(inner))
        elif not (level != PARTITION and name.startswith("u_port")):
            units.append(name)
    return units


def read_directions(paths):
    """Return {cell: {pin: direction}} from LEF files."""
    directions = defaultdict(dict)
    for path in paths:
        if not Path(path).is_file():
            raise CountError(f"missing LEF {path}")
        macro, pin = None, None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro, pin = None, None
    return directions


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net for part in expression[1:-1].split(",") for net in split_nets(part)]
    if not expression or re.match(r"^\d*'[bdhBDH]", expression):
        return []
    return [expression.replace(" ", "")]


def read_netlist(path):
    """Return ports, [(cell, instance, {pin: [nets]})] and net aliases of a flat netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        raise CountError(f"{path} must hold exactly one module")
    ports, instances, aliases = set(), [], []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            body = re.sub(r"\[[^\]]*\]", "", words[1])
            ports.update(name.strip() for name in body.split(","))
            continue
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            aliases.append((split_nets(left), split_nets(right)))
            continue
        if keyword in KEYWORDS or keyword.startswith("module") or len(words) < 2:
            continue
        match = re.match(r"(\\\S+|[\w$]+)\s*\((.*)\)\s*$", words[1], re.S)
        if not match:
            raise CountError(f"{path}: cannot parse the statement {statement[:80]!r}")
        instance = match.group(1).lstrip("\\")
        pins = {pin: split_nets(net) for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(2))}
        instances.append((keyword, instance, pins))
    return ports, instances, aliases


def port_name(net):
    return net.lstrip("\\").split("[")[0]


def assign_units(level, units, ports, instances, aliases, directions):
    """Return {instance: group} for every counted cell, and the names that fall in no unit."""
    # Name nets by their alias groups
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        for first, second in zip(left, right):
            parent[find(first)] = find(second)

    label, kind = {}, {}
    drivers, loads = defaultdict(list), defaultdict(list)
    unknown = []
    unit_list = sorted(units, key=len, reverse=True)
    for cell, instance, pins in instances:
        kind[instance] = cell
        if cell == PARTITION:
            continue
        if SPARE_CELL.match(instance):
            label[instance] = SPARES
        elif CLOCK_CELL.match(instance):
            label[instance] = CLOCK_TREES
        elif "." in instance:
            unit = next((unit for unit in unit_list if instance.startswith(f"{unit}.")), None)
            if unit is None:
                unknown.append(instance)
            else:
                label[instance] = unit
    for cell, instance, pins in instances:
        if cell not in directions:
            raise CountError(f"no pin directions for the cell {cell}")
        for pin, nets in pins.items():
            direction = directions[cell].get(pin) or directions[cell].get(f"{pin}[0]")
            if direction is None:
                raise CountError(f"the cell {cell} has no pin {pin}")
            for net in nets:
                (drivers if direction == "OUTPUT" else loads)[find(net)].append(instance)
                if direction == "INOUT":
                    drivers[find(net)].append(instance)
    partitions = {instance for cell, instance, _ in instances if cell == PARTITION}
    port_nets = {net for net in list(drivers) + list(loads)
                 if port_name(net) in ports or any(name in partitions for name in drivers[net] + loads[net])}

    # Give each unnamed cell the unit of most of its loads, else of its drivers
    outputs, inputs = defaultdict(set), defaultdict(set)
    for net, names in drivers.items():
        for name in names:
            outputs[name].add(net)
    for net, names in loads.items():
        for name in names:
            inputs[name].add(net)
    def spread(open_cells):
        while open_cells:
            for neighbours in ("loads", "drivers"):
                progress = False
                for instance in open_cells:
                    nets = outputs[instance] if neighbours == "loads" else inputs[instance]
                    side = loads if neighbours == "loads" else drivers
                    votes = Counter(label[other] for net in nets for other in side[net] if other in label and other != instance)
                    if votes:
                        label[instance] = max(sorted(votes), key=votes.get)
                        progress = True
                open_cells = [instance for instance in open_cells if instance not in label]
                if progress:
                    break
            else:
                break
        return open_cells

    open_cells = spread([instance for _, instance, _ in instances if instance not in label and instance not in partitions])

    # Cells on wires between ports and partition pins are port buffers
    for instance in list(open_cells):
        if any(net in port_nets for net in outputs[instance] | inputs[instance]):
            label[instance] = PORTS
    open_cells = spread([instance for instance in open_cells if instance not in label])
    unknown.extend(open_cells)
    return label, kind, unknown


def count_level(level, netlist, units, directions):
    ports, instances, aliases = read_netlist(netlist)
    label, kind, unknown = assign_units(level, units, ports, instances, aliases, directions)
    cells, memories, physical = Counter(), Counter(), 0
    partitions = sum(cell == PARTITION for cell, _, _ in instances)
    for instance, group in label.items():
        cell = kind[instance]
        if PHYSICAL.match(cell):
            physical += 1
        elif MEMORY.match(cell):
            memories[group] += 1
        else:
            cells[group] += 1
    return cells, memories, physical, partitions, unknown


def physical_cells(path):
    """Return a count of the fill, decap, tap and antenna cells in a DEF, by master."""
    counts, inside = Counter(), False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return counts
            elif inside:
                words = line.split()
                if len(words) > 2 and words[0] == "-" and PHYSICAL.match(words[2]):
                    counts[PHYSICAL.match(words[2]).group(1)] += 1
    raise CountError(f"{path} has no complete COMPONENTS section")


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--partition-synth", type=Path)
    parser.add_argument("--partition-final", type=Path)
    parser.add_argument("--top-synth", type=Path)
    parser.add_argument("--top-final", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    args = parser.parse_args()
    layouts = {level: args.build / f"flow/{level}/final/6_final.def" for level in FUNCTIONS}
    netlists = {
        ("wbm_port", "synthesis"): args.partition_synth or args.build / "synth/wbm_port/synth.v",
        ("wbm_port", "final"): args.partition_final or args.build / "flow/wbm_port/final/6_final.v",
        ("cedar_wbm", "synthesis"): args.top_synth or args.build / "synth/cedar_wbm/synth.v",
        ("cedar_wbm", "final"): args.top_final or args.build / "flow/cedar_wbm/final/6_final.v",
    }

    try:
        if not args.run.strip():
            raise CountError("no run name")
        commit = read_commit(args.build / "build_commit.txt")
        directions = read_directions(args.lef)

        # Hold the function table to the RTL's units
        units = {}
        for level in FUNCTIONS:
            units[level] = rtl_units(args.root, level)
            missing = sorted(set(units[level]) - set(FUNCTIONS[level]))
            extra = sorted(set(FUNCTIONS[level]) - set(units[level]))
            if missing or extra:
                raise CountError(f"{level}: units without a function {missing}, functions of no unit {extra}")

        # Count each netlist
        counts = {}
        for (level, stage), path in netlists.items():
            if not path.is_file():
                raise CountError(f"missing netlist {path}")
            print(f"unit-cells: {level} {stage}, {path}")
            counts[level, stage] = count_level(level, path, units[level], directions)
            unknown = counts[level, stage][4]
            if unknown:
                raise CountError(f"{level} {stage}: {len(unknown)} cells fall in no unit, such as {', '.join(unknown[:5])}")

        # Count what layout adds beside the netlist
        physical = {}
        for level, path in layouts.items():
            if not path.is_file():
                raise CountError(f"missing layout {path}")
            print(f"unit-cells: {level} physical cells, {path}")
            physical[level] = physical_cells(path)
    except CountError as error:
        print(f"unit-cells: FAIL {error}")
        return 1

    out = [
        f".. Generated by scripts/unit_cells.py (make unit-cells) for {args.run.strip()}; do not edit.",
        "",
        f"These counts are taken from the netlists of {args.run.strip()}, whose layouts were built at commit",
        f"``{commit}``. Each row is a unit of the RTL, and the units of the landing",
        "pipeline are given one level down. A cell belongs to the unit in its instance",
        "name. Synthesis names only registers and instantiated cells that way, so every",
        "other cell is given to the unit that holds most of the cells it drives, or,",
        "where it drives none, most of the cells that drive it. Memories are counted",
        "in their own column and are not part of the cell counts.",
        "",
    ]
    for level, title in (("wbm_port", "Port partition ``wbm_port``"), ("cedar_wbm", "Top ``cedar_wbm``")):
        synth, final = counts[level, "synthesis"], counts[level, "final"]
        rows = []
        for unit in list(FUNCTIONS[level]) + [CLOCK_TREES, PORTS, SPARES]:
            function = FUNCTIONS[level].get(unit) or GROUP_FUNCTIONS[unit]
            name = f"``{unit}``" if unit.startswith("u_") else unit
            memories = max(synth[1][unit], final[1][unit])
            if synth[1][unit] != final[1][unit]:
                raise SystemExit(f"unit-cells: FAIL {level} {unit}: {synth[1][unit]} memories after synthesis, "
                                 f"{final[1][unit]} in the layout")
            rows.append([name, function, f"{synth[0][unit]:,}", f"{final[0][unit]:,}", str(memories) if memories else ""])
        rows.append(["total", "", f"{sum(synth[0].values()):,}", f"{sum(final[0].values()):,}",
                     str(sum(final[1].values()))])
        out.extend([title, "~" * len(title), ""])
        out.extend(table(["Unit", "Function", "Synthesis", "Layout", "Memories"], rows, [22, 46, 10, 10, 10]))
        out.append("")
        notes = []
        if final[3]:
            notes.append(f"The top places {final[3]} instances of ``{PARTITION}``, counted in the partition's table.")
        names = {"fill": "fill", "decap": "decap", "antenna": "antenna diodes", "tap": "tap"}
        found = ", ".join(f"{count:,} {names[kind]}" for kind, count in sorted(physical[level].items())) or "none"
        notes.append(f"Physical cells are not counted. The layout holds {found} "
                     f"({sum(physical[level].values()):,} cells), and the netlists hold {final[2] + synth[2]}.")
        out.extend([" ".join(notes), ""])

    # Total of both levels with four partitions
    total_rows = []
    for stage in ("synthesis", "final"):
        part, top = counts["wbm_port", stage], counts["cedar_wbm", stage]
        part_cells, top_cells = sum(part[0].values()), sum(top[0].values())
        memories = PARTITION_SLOTS * sum(part[1].values()) + sum(top[1].values())
        total_rows.append(["synthesis" if stage == "synthesis" else "layout", f"{part_cells:,}", f"{top_cells:,}",
                           f"{PARTITION_SLOTS * part_cells + top_cells:,}", str(memories)])
    out.extend(["Both levels", "~~~~~~~~~~~", "",
                f"The die holds the top and {PARTITION_SLOTS} partitions.", ""])
    out.extend(table(["Netlist", "Partition", "Top", f"Top and {PARTITION_SLOTS} partitions", "Memories"], total_rows, None))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(out) + "\n")
    for row in total_rows:
        print(f"unit-cells: {row[0]}: partition {row[1]}, top {row[2]}, die {row[3]} cells and {row[4]} memories")
    print(f"unit-cells: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

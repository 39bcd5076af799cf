#!/usr/bin/env python3
# Inputs of the flush mutant proofs

import argparse
import pathlib
import re
import shutil
import sys

RESTART = "assign restart_pointer = (kept[land_pointer] && !kept[!land_pointer]) ? !land_pointer : land_pointer;"
TOGGLE = "land_pointer <= !land_pointer;"

# Each change is written out as the sign-off draws it: the operand stuck, or
# the read inverted, and nothing else on the line. The last two are changes
# that do alter the ports, for the check that a difference is reported.
CHANGES = {
    "111": (RESTART, "assign restart_pointer = (kept[land_pointer] && !1'b0) ? !land_pointer : land_pointer;"),
    "98": (RESTART, "assign restart_pointer = (1'b1 && !kept[!land_pointer]) ? !land_pointer : land_pointer;"),
    "107": (TOGGLE, "land_pointer <= !(!land_pointer);"),
    "tied": (RESTART, "assign restart_pointer = land_pointer;"),
    "stuck": (TOGGLE, "land_pointer <= 1'b0;"),
}

LANDING_RTL = [
    "wbm_pkg.sv", "wbm_landing.sv", "wbm_rx_side.sv", "wbm_slot_crossing.sv", "wbm_translate.sv",
    "wbm_write_path.sv", "wbm_byte_aligner.sv", "wbm_count_crossing.sv", "wbm_sync.sv",
    "wbm_clock_gate.sv", "wbm_reset_sync.sv", "wbm_frame_store.sv", "wbm_sram_2p_1024x32.sv",
]
PROOF_SOURCES = ["flush_miter.sv", "flush_miter_landing.sv", "flush_miter_clocks.v", "flush_miter_cells.v",
                 "flush_miter.sby", "flush_miter_replay.sv"]

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--scripts", default="scripts")
parser.add_argument("--wall", type=int, default=1200)
parser.add_argument("folder")
arguments = parser.parse_args()

rtl = pathlib.Path(arguments.rtl)
scripts = pathlib.Path(arguments.scripts)
folder = pathlib.Path(arguments.folder)
folder.mkdir(parents=True, exist_ok=True)

# Copy the original RTL and the proof sources
for name in LANDING_RTL:
    shutil.copy(rtl / name, folder / name)
for name in PROOF_SOURCES:
    shutil.copy(scripts / name, folder / name)

# Give every task the wall-clock limit
tasks = (folder / "flush_miter.sby").read_text()
tasks, count = re.subn(r"^timeout \d+$", f"timeout {arguments.wall}", tasks, flags=re.M)
if count != 1:
    sys.exit("flush_miter: flush_miter.sby has no single timeout line")
(folder / "flush_miter.sby").write_text(tasks)
print(f"flush_miter: {len(LANDING_RTL)} RTL files and {len(PROOF_SOURCES)} proof files in {folder}, {arguments.wall} s a task")

# Write each mutated write path
original = (rtl / "wbm_write_path.sv").read_text()
for change, (old, new) in CHANGES.items():
    if original.count(old) != 1:
        sys.exit(f"flush_miter: '{old}' occurs {original.count(old)} times in wbm_write_path.sv, not once")
    target = folder / f"wbm_write_path_{change}.sv"
    target.write_text(original.replace(old, new))
    print(f"flush_miter: {change}: '{new.strip()}' in {target.name}")

# Name the copy of mutant 107 apart, for the replay beside the original
mutant = (folder / "wbm_write_path_107.sv").read_text()
mutant = re.sub(r"^module wbm_write_path\b", "module wbm_write_path_mutant", mutant, count=1, flags=re.M)
(folder / "wbm_write_path_mutant.sv").write_text(mutant)
landing = (rtl / "wbm_landing.sv").read_text()
landing = re.sub(r"^module wbm_landing\b", "module wbm_landing_mutant", landing, count=1, flags=re.M)
landing, count = re.subn(r"^(\s*)wbm_write_path(\s+u_write_path)", r"\1wbm_write_path_mutant\2", landing, flags=re.M)
if count != 1:
    sys.exit("flush_miter: no single write path instance in wbm_landing.sv")
(folder / "wbm_landing_mutant.sv").write_text(landing)
print("flush_miter: 107: landing and write path copies renamed for the replay")

# Box the frame store with the ports of its own RTL, so that its read data can be shared
store = (rtl / "wbm_frame_store.sv").read_text()
header = re.search(r"module\s+wbm_frame_store\b.*?\);", store, re.S)
if header is None:
    sys.exit("flush_miter: no module header in wbm_frame_store.sv")
(folder / "wbm_frame_store_box.sv").write_text("// Frame store ports\n\n" + header.group(0) + "\nendmodule\n")
print("flush_miter: frame store box written from the RTL's header")

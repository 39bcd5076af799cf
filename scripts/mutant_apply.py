#!/usr/bin/env python3
"""Mutated copy of one RTL file"""

import argparse
import pathlib
import sys

# name: (file, place in the mutant list, text, replacement)
MUTANTS = {
    # the hold path of stage_len[10] stuck at 0
    "stage_len_hold": (
        "rtl/wbm_translate.sv",
        "wbm_translate.sv:135 u_landing.u_translate.stage_len[10]",
        "      stage_xch_end <= lookup_end;\n    end\n  end\n",
        "      stage_xch_end <= lookup_end;\n    end else begin\n"
        "      stage_len[10] <= 1'b0;\n    end\n  end\n",
    ),
    # word_next stuck at 1 in the logic of store_header
    "store_header_word": (
        "rtl/wbm_rx_side.sv",
        "wbm_rx_side.sv:269 u_landing.u_rx_side.word_next",
        "  assign store_header = word_next && holding && open;\n",
        "  assign store_header = 1'b1 && holding && open;\n",
    ),
    # stage_len[10] stuck at 0 on the load path, seen with every accepted frame of 1024 bytes or more
    "stage_len_load": (
        "rtl/wbm_translate.sv",
        "wbm_translate.sv:143 u_landing.u_translate.stage_len[10] (bad case)",
        "      stage_len <= frame_len;\n",
        "      stage_len <= frame_len & 12'hBFF;\n",
    ),
    # holding stuck at 1 in store_header, so that a frame without a slot overwrites a full one
    "store_header_holding": (
        "rtl/wbm_rx_side.sv",
        "wbm_rx_side.sv:269 u_landing.u_rx_side.holding (bad case)",
        "  assign store_header = word_next && holding && open;\n",
        "  assign store_header = word_next && 1'b1 && open;\n",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("output", type=pathlib.Path)
    arguments = parser.parse_args()

    source, place, text, replacement = MUTANTS[arguments.name]
    original = pathlib.Path(source).read_text()

    # Refuse a text that is missing or not unique, so an RTL edit stops the proof
    count = original.count(text)
    if count != 1:
        print(f"mutant_apply: FAIL {arguments.name}: the text occurs {count} times in {source}")
        return 1

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(original.replace(text, replacement))
    print(f"mutant_apply: {arguments.name} ({place}) into {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

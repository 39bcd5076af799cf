#!/usr/bin/env python3
"""Mutated copies of the RTL files that a mutant changes"""

import argparse
import pathlib
import sys

# Let a start follow the last word's load: the sequencer takes a grant while
# the builder is busy, and the builder reports idle before the MAC takes the
# last word
BUSY_GRANT = [
    (
        "rtl/wbm_xrdy_builder.sv",
        "  assign idle = !busy && !mac_xrdy_valid;\n",
        "  assign idle = !busy;\n",
    ),
    (
        "rtl/wbm_exchange_control.sv",
        "          if (start_valid && xrdy_idle) begin\n",
        "          if (start_valid) begin\n",
    ),
    (
        "rtl/wbm_exchange_control.sv",
        "        start_taken = start_valid && xrdy_idle;\n",
        "        start_taken = start_valid;\n",
    ),
]

# name: (place in the mutant list, [(file, text, replacement), ...], and
# optionally the edits of a bad case that both copies get)
MUTANTS = {
    # the hold path of stage_len[10] stuck at 0
    "stage_len_hold": (
        "wbm_translate.sv:135 u_landing.u_translate.stage_len[10]",
        [
            (
                "rtl/wbm_translate.sv",
                "      stage_xch_end <= lookup_end;\n    end\n  end\n",
                "      stage_xch_end <= lookup_end;\n    end else begin\n"
                "      stage_len[10] <= 1'b0;\n    end\n  end\n",
            ),
        ],
    ),
    # word_next stuck at 1 in the logic of store_header
    "store_header_word": (
        "wbm_rx_side.sv:269 u_landing.u_rx_side.word_next",
        [
            (
                "rtl/wbm_rx_side.sv",
                "  assign store_header = word_next && holding && open;\n",
                "  assign store_header = 1'b1 && holding && open;\n",
            ),
        ],
    ),
    # start inverted as the condition of the frame_oxid load
    "xrdy_oxid_idle": (
        "wbm_xrdy_builder.sv:52 u_xrdy_builder.start in the logic of frame_oxid",
        [
            (
                "rtl/wbm_xrdy_builder.sv",
                "        frame_oxid <= oxid;\n",
                "",
            ),
            (
                "rtl/wbm_xrdy_builder.sv",
                "        frame_length <= length;\n      end\n",
                "        frame_length <= length;\n      end\n"
                "      if (!start) begin\n        frame_oxid <= oxid;\n      end\n",
            ),
        ],
    ),
    # stage_len[10] stuck at 0 on the load path, seen with every accepted frame of 1024 bytes or more
    "stage_len_load": (
        "wbm_translate.sv:143 u_landing.u_translate.stage_len[10] (bad case)",
        [
            (
                "rtl/wbm_translate.sv",
                "      stage_len <= frame_len;\n",
                "      stage_len <= frame_len & 12'hBFF;\n",
            ),
        ],
    ),
    # holding stuck at 1 in store_header, so that a frame without a slot overwrites a full one
    "store_header_holding": (
        "wbm_rx_side.sv:269 u_landing.u_rx_side.holding (bad case)",
        [
            (
                "rtl/wbm_rx_side.sv",
                "  assign store_header = word_next && holding && open;\n",
                "  assign store_header = word_next && 1'b1 && open;\n",
            ),
        ],
    ),
    # xrdy_oxid_idle where a start can follow the last word's load, because the
    # sequencer takes grants while the builder is busy and the builder reports
    # idle before the MAC takes the last word
    "xrdy_oxid_busy_grant": (
        "wbm_xrdy_builder.sv:52 u_xrdy_builder.start in the logic of frame_oxid (bad case)",
        [
            (
                "rtl/wbm_xrdy_builder.sv",
                "        frame_oxid <= oxid;\n",
                "",
            ),
            (
                "rtl/wbm_xrdy_builder.sv",
                "        frame_length <= length;\n      end\n",
                "        frame_length <= length;\n      end\n"
                "      if (!start) begin\n        frame_oxid <= oxid;\n      end\n",
            ),
        ],
        BUSY_GRANT,
    ),
    # start inverted as the condition of the frame_length load
    "xrdy_length_idle": (
        "wbm_xrdy_builder.sv:52 u_port3.u_xrdy_builder.start in the logic of frame_length",
        [
            (
                "rtl/wbm_xrdy_builder.sv",
                "        frame_length <= length;\n      end\n",
                "      end\n      if (!start) begin\n        frame_length <= length;\n      end\n",
            ),
        ],
    ),
    # xrdy_length_idle in the pair of xrdy_oxid_busy_grant
    "xrdy_length_busy_grant": (
        "wbm_xrdy_builder.sv:52 u_port3.u_xrdy_builder.start in the logic of frame_length (bad case)",
        [
            (
                "rtl/wbm_xrdy_builder.sv",
                "        frame_length <= length;\n      end\n",
                "      end\n      if (!start) begin\n        frame_length <= length;\n      end\n",
            ),
        ],
        BUSY_GRANT,
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", choices=sorted(MUTANTS))
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--context", action="store_true",
                        help="write only the edits that the original gets too")
    arguments = parser.parse_args()

    place, edits, *context = MUTANTS[arguments.name]
    context = context[0] if context else []
    if arguments.context:
        edits = context
    else:
        edits = context + edits

    texts = {}
    for source, text, replacement in edits:
        if source not in texts:
            texts[source] = pathlib.Path(source).read_text()

        # Refuse a text that is missing or not unique, so an RTL edit stops the proof
        count = texts[source].count(text)
        if count != 1:
            print(f"mutant_apply: FAIL {arguments.name}: the text occurs {count} times in {source}")
            return 1
        texts[source] = texts[source].replace(text, replacement)

    # Write each changed file under its own name
    arguments.folder.mkdir(parents=True, exist_ok=True)
    for source, text in texts.items():
        output = arguments.folder / pathlib.Path(source).name
        output.write_text(text)
        print(f"mutant_apply: {arguments.name} ({place}) into {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# Fill of both levels, and the top's TopMetal2 straps that the partition's
# TopMetal2 fill keeps clear of

# The top's TopMetal2 straps run across the die, VDD and VSS in turn, one
# every half pitch. Their centres lie OFFSET + k * PITCH / 2 above the core's
# bottom edge, which is also the bottom edge of the lowest partition slot.
# The slots stand 632.52 um apart, 24 half pitches, so every slot sees the
# straps at the same heights, and the partition's TopMetal2 fill leaves lanes
# there. The top's grid (flow/cedar_wbm/pdn.tcl) and the partition's fill
# read these numbers from here alone.
export TOP_STRAP_WIDTH := 6.0
export TOP_STRAP_PITCH := 52.71
export TOP_STRAP_OFFSET := 16.275
TOP_STRAP_LANE_PITCH := 26.355

# The hook that fills each level's database after routing, and the rules that
# it reads: a copy of the platform's rules, made at run time in the build
# folder (flow/fill_rules.py)
FILL_MK_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export FLOW_FILL_TCL := $(FILL_MK_DIR)/fill.tcl
FILL_PLATFORM_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
FILL_GDS_PYTHON := $(or $(PYTHON_EXE),python3)

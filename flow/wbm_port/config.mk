# Port partition layout settings

WBM_PORT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME = wbm_port
export DESIGN_NICKNAME = wbm_port
export PLATFORM = ihp-sg13g2

# Inputs
# The synthesized netlist and the flow constraints, with scan_en and
# test_mode left free so that shift paths are timed too.
export SYNTH_NETLIST_FILES ?= $(WBM_PORT_DIR)/../../build/synth/wbm_port/synth.v
export SDC_FILE ?= $(WBM_PORT_DIR)/../../constraints/wbm_port_flow.sdc

# Memories from the PDK, with their views at every corner
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x16_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_2P_1024x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Setup is judged at the slow corner and hold at the fast one.
export CORNERS = slow fast

# Floorplan
# The core is 2,400 um wide for the memory strip, its channels and a column
# beside FS1. Its height gives 52 % utilization of the core outside the
# memories, from the synthesized cell area times the placed growth.
export DIE_AREA = 0 0 2420.16 612.36
export CORE_AREA = 10.08 11.34 2410.08 601.02

# Tracks on the cells' grid, so pins and routes line up with cell pins.
export MAKE_TRACKS = $(WBM_PORT_DIR)/tracks.tcl

# Pins are placed by script in a fixed order, so the pad-ring views that the
# platform loads with a footprint script are not needed.
export FOOTPRINT_TCL = $(WBM_PORT_DIR)/pins.tcl
export LOAD_ADDITIONAL_FILES = 0

# Scan flops replace plain ones before the power grid exists.
export POST_FLOORPLAN_TCL = $(WBM_PORT_DIR)/scan_swap.tcl

# Macro placement
# A 40 um halo on each memory leaves 80 um channels, which routed where
# 40 um channels between stacked memories did not.
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(WBM_PORT_DIR)/floorplan.tcl

# Rows are cut around the memories and their halos.
export TAPCELL_TCL = $(WBM_PORT_DIR)/rows.tcl

# Power grid, and a stop on any supply left unconnected
export PDN_TCL = $(WBM_PORT_DIR)/pdn.tcl
export POST_PDN_TCL = $(WBM_PORT_DIR)/grid_check.tcl

# Signals stay on Metal2 to Metal5 (Metal1 inside cells), below the grid.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# The density follows the placeable area, because the halos count as free
# core in the utilization target.
export PLACE_DENSITY_LB_ADDON = 0.20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location once the cells have places, and the spare
# islands are placed after them on a grid over the whole core. The keep-out
# is the memories' halo. The grid drops both its points over the page map
# memory at the west end, so one island of its own stands just north of that
# memory's halo, where the page requester's registers lie.
include $(WBM_PORT_DIR)/../spares.mk
export SPARE_REGIONS = 10.08 11.34 2410.08 601.02
export SPARE_KEEPOUT = 40
export SPARE_POINTS = 150 255
export SPARE_CLOCKS = core_clk rx_clk
export SPARE_ISLANDS = 28
export POST_GLOBAL_PLACE_TCL = $(WBM_PORT_DIR)/after_global_place.tcl

# The placed DEF and the timing reports are written after detailed placement.
export POST_DETAIL_PLACE_TCL = $(WBM_PORT_DIR)/report.tcl

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters stay
# at 8 sinks. CTS_BUF_DISTANCE is left unset, because the tree builder spaces
# its own buffers: at 160 um the core_clk tree grew from 10 to 25
# levels and its latency from 1.56 to 1.90 ns at the slow corner.
export CTS_CLUSTER_SIZE = 8

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built. The stock repair after the tree is skipped, and the
# hook reads the constraints again before it repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export PORT_FLOW_SDC := $(SDC_FILE)
export POST_CTS_TCL = $(WBM_PORT_DIR)/cts_repair.tcl

# Hold into the memories needs margin that the routed parasitics take back.
export HOLD_SLACK_MARGIN = 0.1

# Global routing
# Layer adjustments and the antenna diodes at the inputs are set in the hook,
# so that placement keeps the platform's estimate.
export PRE_GLOBAL_ROUTE_TCL = $(WBM_PORT_DIR)/global_route.tcl

# Detailed routing
# Fill cells only, since the kit's decap cells break rule M1.b beside routed
# wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Metal fill
# The flow's density fill runs in the hook of the final stage's fill step,
# over the core and the margins, with the rules that flow/fill_rules.py
# writes for this level; USE_FILL stays off, so that the stock step only
# copies the routed database for the hook. TopMetal2 fill and Activ fill are
# drawn into the GDS alone (flow/gds_fill.py).
include $(WBM_PORT_DIR)/../fill.mk
export POST_DENSITY_FILL_TCL = $(WBM_PORT_DIR)/../fill_hook.tcl
export LEVEL_FILL_RULES ?= $(WBM_PORT_DIR)/../../build/flow/wbm_port/fill_rules.json

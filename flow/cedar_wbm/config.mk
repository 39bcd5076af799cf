# Top level layout settings

CEDAR_WBM_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
WBM_PORT_FLOW_DIR := $(CEDAR_WBM_DIR)/../wbm_port

export DESIGN_NAME = cedar_wbm
export DESIGN_NICKNAME = cedar_wbm
export PLATFORM = ihp-sg13g2

# Design inputs
export SYNTH_NETLIST_FILES ?= $(CEDAR_WBM_DIR)/../../build/synth/cedar_wbm/synth.v
export SDC_FILE ?= $(CEDAR_WBM_DIR)/../../constraints/cedar_wbm_flow.sdc

# Free-list memories, from the PDK
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Port partition abstract, one view for all four slots
# The flow times the partition pins against the partition's port budgets:
# its timing views come from the budget folder, where each input pin's setup
# and hold checks are those that its budget sets (flow/budget_views.py).
# Sign-off times the top against the partition's own views.
WBM_PORT_ABSTRACT ?= $(CEDAR_WBM_DIR)/../../build/flow/wbm_port/views
WBM_PORT_BUDGET ?= $(CEDAR_WBM_DIR)/../../build/flow/cedar_wbm/budget
export ADDITIONAL_LEFS += $(WBM_PORT_ABSTRACT)/wbm_port.lef
export ADDITIONAL_SLOW_LIBS += $(WBM_PORT_BUDGET)/wbm_port_slow.lib
export ADDITIONAL_FAST_LIBS += $(WBM_PORT_BUDGET)/wbm_port_fast.lib

# Pins are placed by the floorplan hook, so the pad-ring files are not loaded.
export LOAD_ADDITIONAL_FILES = 0

# Time setup at the slow corner and hold at the fast one
export CORNERS = slow fast

# Floorplan
# Across: 30.24 um west strip, partition 2,420.16 um, 300 um spine, and
# margins of 10.08 um. Up: four partitions at a pitch of 632.52 um (612.36
# plus a 20.16 um channel), a north strip of 300.30 um for the free list and
# its logic, and margins of 11.34 and 10.08 um.
export DIE_AREA = 0 0 2770.56 2831.64
export CORE_AREA = 10.08 11.34 2760.48 2821.56
export FOOTPRINT_TCL = $(CEDAR_WBM_DIR)/pins.tcl

# The partition's tracks and flop swap serve the top unchanged. Shared tracks
# put every partition pin on a top-level track.
export MAKE_TRACKS = $(WBM_PORT_FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(WBM_PORT_FLOW_DIR)/scan_swap.tcl

# Macro placement
# Halos are set for each macro by the placement script: 40 um round the
# memories and none round the partitions, whose edges hold the west strip,
# the channels and the spine.
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(CEDAR_WBM_DIR)/floorplan.tcl

# Rows and power grid
export TAPCELL_TCL = $(CEDAR_WBM_DIR)/rows.tcl
export PDN_TCL = $(CEDAR_WBM_DIR)/pdn.tcl
export POST_PDN_TCL = $(CEDAR_WBM_DIR)/route_blockages.tcl

# Routing layers
# TopMetal2 carries power only.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
# The top's cells fill about an eighth of its rows, so a fixed density keeps
# each unit's cells together instead of spreading them over the north strip
# and the spine. At 0.50 the scan enable tree spread out and missed setup at
# global placement, and at 0.75 functional setup lost 0.6 ns.
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Chains are stitched by location once the cells have places, and the spare
# islands are placed after them on grids over the spine and the north strip,
# clear of the partitions and the channels between them.
include $(CEDAR_WBM_DIR)/../spares.mk
export SPARE_REGIONS = 2461.44 11.34 2760.48 2532.60 10.08 2532.60 2760.48 2819.88
export SPARE_KEEPOUT = 10.08
export SPARE_CLOCKS = core_clk ring_clk
export SPARE_ISLANDS = 59
export POST_GLOBAL_PLACE_TCL = $(CEDAR_WBM_DIR)/after_global_place.tcl

# Each partition's test controls come on a chain of their own from the south
# test pins, one buf_8 every 350 um up the spine, 10 um east of the line.
export TEST_FEED_PORTS = scan_en test_mode
export TEST_FEED_SLOTS = u_port0 u_port1 u_port2 u_port3
export TEST_FEED_CELL = sg13g2_buf_8
export TEST_FEED_PITCH = 350
export TEST_FEED_OFFSET = 10

# Clock tree
# The tree takes the partitions' own insertion delay from their timing views,
# so the top's registers are balanced to the partitions' registers rather
# than to their clock pins. Leaves stay at the kit's fanout limit of 8, and
# the skew bound keeps the builder from spending skew on timing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.15

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built. The hook reads the constraints again and repairs.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC := $(SDC_FILE)
export POST_CTS_TCL = $(CEDAR_WBM_DIR)/cts_repair.tcl

# Hold into the free-list memories needs margin that the routed parasitics
# take back.
export HOLD_SLACK_MARGIN = 0.1

# Global routing
# Layer adjustments and the antenna diodes at the partitions' edges are set
# in the hook, so that placement keeps the platform's estimate.
export PRE_GLOBAL_ROUTE_TCL = $(CEDAR_WBM_DIR)/global_route.tcl

# Detailed routing
# Fill cells only, since the kit's decap cells break rule M1.b beside routed
# wires.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Metal fill
# As in the partition: the flow's density fill in the hook, over the core and
# the margins, none within 5 um of a partition, which brings its own; Activ
# fill into the GDS alone.
include $(WBM_PORT_FLOW_DIR)/../fill.mk
export POST_DENSITY_FILL_TCL = $(WBM_PORT_FLOW_DIR)/../fill_hook.tcl
export LEVEL_FILL_RULES ?= $(CEDAR_WBM_DIR)/../../build/flow/cedar_wbm/fill_rules.json
export FILL_PARTITIONS = wbm_port

# GDS
# The partitions' layout is merged with the free-list memories.
WBM_PORT_GDS ?= $(CEDAR_WBM_DIR)/../../build/flow/wbm_port/final/6_final.gds
export ADDITIONAL_GDS += $(WBM_PORT_GDS)

# Layout flow

# The place-and-route tool comes from the tool include as PNR_EXE. The open
# layout viewer draws the pictures and runs the rule check on the DEF.
VIEWER_EXE ?= openroad

# Placement and repair give other results at another thread count, so every
# layout is built with this one.
LAYOUT_THREADS := 8

# Spare islands, which the rule check keeps off the chains
include $(ROOT)/flow/spares.mk

# Fill rules and the top's TopMetal2 straps
include $(ROOT)/flow/fill.mk

# Port partition
PORT_FLOW := $(BUILD)/flow/wbm_port
PORT_CONFIG := $(ROOT)/flow/wbm_port/config.mk
PORT_RESULTS := $(PORT_FLOW)/results/ihp-sg13g2/wbm_port/base
PORT_NETLIST ?= $(BUILD)/synth/wbm_port/synth.v
PORT_SDC ?= $(ROOT)/constraints/wbm_port_flow.sdc
PORT_DEF := $(PORT_FLOW)/wbm_port_placed.def
PORT_PLACED_NETLIST := $(PORT_FLOW)/wbm_port_placed.v

# Run the stock flow with the hooks, from the synthesized netlist, which it
# must not remake
PORT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PORT_CONFIG) WORK_HOME=$(PORT_FLOW) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(PORT_NETLIST) SDC_FILE=$(PORT_SDC) \
	-o $(PORT_RESULTS)/1_2_yosys.v -o $(PORT_RESULTS)/1_2_yosys.sdc

.PHONY: place place-wbm_port picture-wbm_port check-floorplan-wbm_port check-floorplan-bad
.PHONY: cts-wbm_port grt-wbm_port route-wbm_port eco-wbm_port gds-wbm_port views-wbm_port layout-wbm_port

# Place every hardened level
place: place-wbm_port

# Views that the picture and the rule check read
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PORT_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
PORT_SLOW_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

place-wbm_port: $(PORT_NETLIST)
	@test -n "$(PNR_EXE)" || { echo "place: no place-and-route tool in the tool include"; exit 1; }
	@echo "place: wbm_port from $(PORT_NETLIST)"
	rm -rf $(PORT_FLOW)
	mkdir -p $(PORT_RESULTS)
	cp $(PORT_NETLIST) $(PORT_RESULTS)/1_2_yosys.v
	cp $(PORT_SDC) $(PORT_RESULTS)/1_2_yosys.sdc
	cd $(PORT_FLOW) && CHECK_TOP=wbm_port CHECK_NETLIST=$(PORT_NETLIST) CHECK_SDC=$(PORT_SDC) \
	  CHECK_LIBS="$(PORT_SLOW_LIBS)" CHECK_LEFS="$(PORT_LEFS)" \
	  $(PNR_EXE) -exit -no_init -threads 4 $(ROOT)/flow/wbm_port/sdc_check.tcl 2>&1 | tee $(PORT_FLOW)/sdc_check.log
	@grep -q "^constraints: every query matches" $(PORT_FLOW)/sdc_check.log
	$(PORT_MAKE) place
	cp $(PORT_RESULTS)/3_place.def $(PORT_DEF)
	cp $(PORT_RESULTS)/3_place.v $(PORT_PLACED_NETLIST)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) picture-wbm_port check-floorplan-wbm_port

# Draw the placed partition
picture-wbm_port:
	cd $(PORT_FLOW) && QT_QPA_PLATFORM=offscreen LEFS="$(PORT_LEFS)" PICTURE_DEF=$(PORT_DEF) \
	  PICTURE=$(PORT_FLOW)/wbm_port_placed.png \
	  $(VIEWER_EXE) -exit -no_init $(ROOT)/flow/picture.tcl 2>&1 | tee $(PORT_FLOW)/picture.log
	@test -s $(PORT_FLOW)/wbm_port_placed.png

# Hold the placed partition to the floorplan and scan targets
check-floorplan-wbm_port:
	LEFS="$(PORT_LEFS)" RULES_DEF=$(PORT_DEF) RULES_CONFIG=$(PORT_CONFIG) RULES_SPARE_PREFIX=$(SPARE_PREFIX) \
	  $(VIEWER_EXE) -exit -no_init $(ROOT)/checks/floorplan_rules.tcl 2>&1 | tee $(PORT_FLOW)/floorplan_rules.log
	@grep -q "^floorplan rules: PASS" $(PORT_FLOW)/floorplan_rules.log

# The rule check must fail on a floorplan that breaks every rule
check-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	LEFS="$(PORT_LEFS)" RULES_DEF=$(ROOT)/tests/cases/floorplan_bad/bad.def \
	  RULES_CONFIG=$(ROOT)/tests/cases/floorplan_bad/config.mk \
	  $(VIEWER_EXE) -exit -no_init $(ROOT)/checks/floorplan_rules.tcl > $(BUILD)/checks/floorplan_bad.log 2>&1; \
	  status=$$?; cat $(BUILD)/checks/floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "floorplan rules: the bad case passed"; exit 1; fi
	@for rule in utilization keep-out strip orientation pin-side chains layers; do \
	  grep -q "^FAIL $$rule" $(BUILD)/checks/floorplan_bad.log || { echo "floorplan rules: the bad case did not fail $$rule"; exit 1; }; \
	done
	@echo "floorplan rules: the bad case fails as expected"

# The chain rule must fail where the spare prefix names flops of the chains
.PHONY: check-floorplan-spare-bad
check-floorplan-spare-bad:
	@mkdir -p $(BUILD)/checks
	LEFS="$(PORT_LEFS)" RULES_DEF=$(PORT_DEF) RULES_CONFIG=$(PORT_CONFIG) RULES_SPARE_PREFIX=u_port_registers \
	  $(VIEWER_EXE) -exit -no_init $(ROOT)/checks/floorplan_rules.tcl > $(BUILD)/checks/floorplan_spare_bad.log 2>&1; \
	  status=$$?; grep "^FAIL chains" $(BUILD)/checks/floorplan_spare_bad.log; \
	  if [ $$status -eq 0 ]; then echo "floorplan rules: the chains with spare names passed"; exit 1; fi
	@grep -q "^FAIL chains: .*reaches spare flop u_port_registers" $(BUILD)/checks/floorplan_spare_bad.log || \
	  { echo "floorplan rules: the chains with spare names did not fail as expected"; exit 1; }
	@echo "floorplan rules: the chains with spare names fail as expected"

# Stages after placement
# Each stage starts from the database that the stage before saved, so a
# changed stage does not run the earlier ones again.
PORT_FINAL := $(PORT_FLOW)/final
PORT_VIEWS := $(PORT_FLOW)/views

# Build the clock trees and repair timing behind them
cts-wbm_port:
	@test -s $(PORT_RESULTS)/3_place.odb || { echo "cts-wbm_port: no placed database, run make place-wbm_port"; exit 1; }
	@echo "cts-wbm_port: from $(PORT_RESULTS)/3_place.odb"
	$(PORT_MAKE) do-cts

# Route globally, with repair on the global routes
grt-wbm_port:
	@test -s $(PORT_RESULTS)/4_cts.odb || { echo "grt-wbm_port: no clock tree database, run make cts-wbm_port"; exit 1; }
	@echo "grt-wbm_port: from $(PORT_RESULTS)/4_cts.odb"
	$(PORT_MAKE) do-5_1_grt

# Route in detail and fill the rows
route-wbm_port:
	@test -s $(PORT_RESULTS)/5_1_grt.odb || { echo "route-wbm_port: no global route database, run make grt-wbm_port"; exit 1; }
	@echo "route-wbm_port: from $(PORT_RESULTS)/5_1_grt.odb"
	$(PORT_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair the last hold misses on the routed partition, the fast corner alone
# loaded and the wires extracted as sign-off does
# Hold into the context memory's data pins kept only 21 ps at sign-off
# after the flow's repair on estimated wires, and 4 ps in flat timing.
PORT_ECO_LIBS = $(PORT_LIBS_fast)
eco-wbm_port:
	@test -s $(PORT_RESULTS)/5_3_fillcell.odb || { echo "eco-wbm_port: no routed database, run make route-wbm_port"; exit 1; }
	@echo "eco-wbm_port: from $(PORT_RESULTS)/5_3_fillcell.odb"
	ECO_LIBS="$(PORT_ECO_LIBS)" ECO_ODB_IN=$(PORT_RESULTS)/5_3_fillcell.odb ECO_ODB_OUT=$(PORT_RESULTS)/5_4_eco.odb \
	  ECO_SDC=$(PORT_SDC) ECO_RC_TCL=$(KIT_DIR)/setRC.tcl ECO_RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  ECO_LAYERS=Metal2-Metal5 ECO_HOLD_MARGIN=0.1 ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  ECO_REPORT_DIR=$(PORT_FLOW)/reports/ihp-sg13g2/wbm_port/base \
	  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(ROOT)/flow/eco.tcl \
	  > $(PORT_FLOW)/logs/ihp-sg13g2/wbm_port/base/5_4_eco.log 2>&1 || { tail -30 $(PORT_FLOW)/logs/ihp-sg13g2/wbm_port/base/5_4_eco.log; exit 1; }
	@grep -A1 "^eco:\|FLW-0990" $(PORT_FLOW)/logs/ihp-sg13g2/wbm_port/base/5_4_eco.log
	cp $(PORT_RESULTS)/5_4_eco.odb $(PORT_RESULTS)/5_route.odb

# Write the final database, DEF, netlist and GDS, and draw the partition
# Metal fill goes into the database in the final stage's fill hook; TopMetal2
# fill, with lanes under the top's straps, and Activ fill go into the GDS.
gds-wbm_port:
	@test -s $(PORT_RESULTS)/5_route.odb || { echo "gds-wbm_port: no routed database, run make route-wbm_port"; exit 1; }
	@echo "gds-wbm_port: from $(PORT_RESULTS)/5_route.odb"
	python3 $(ROOT)/flow/fill_rules.py $(FILL_PLATFORM_RULES) $(PORT_FLOW)/fill_rules.json --drop TopMetal2
	LEVEL_FILL_RULES=$(PORT_FLOW)/fill_rules.json $(PORT_MAKE) do-finish
	@grep "^fill: " $(PORT_FLOW)/logs/ihp-sg13g2/wbm_port/base/6_1_fill.log
	$(PORT_MAKE) do-gds
	$(FILL_GDS_PYTHON) $(ROOT)/flow/gds_fill.py $(PORT_RESULTS)/6_final.gds --cell wbm_port --activ \
	  --topmetal2-lanes $(TOP_STRAP_OFFSET) $(TOP_STRAP_LANE_PITCH) --strap-width $(TOP_STRAP_WIDTH)
	mkdir -p $(PORT_FINAL)
	cp $(PORT_RESULTS)/6_final.def $(PORT_RESULTS)/6_final.gds $(PORT_RESULTS)/6_final.v \
	  $(PORT_RESULTS)/6_final.sdc $(PORT_RESULTS)/6_final.spef $(PORT_FINAL)/
	cd $(PORT_FLOW) && QT_QPA_PLATFORM=offscreen LEFS="$(PORT_LEFS)" PICTURE_DEF=$(PORT_FINAL)/6_final.def \
	  PICTURE=$(PORT_FINAL)/wbm_port.png \
	  $(VIEWER_EXE) -exit -no_init $(ROOT)/flow/picture.tcl 2>&1 | tee $(PORT_FINAL)/picture.log
	@test -s $(PORT_FINAL)/wbm_port.png
	cd $(PORT_FLOW) && QT_QPA_PLATFORM=offscreen LEFS="$(PORT_LEFS)" PICTURE_DEF=$(PORT_FINAL)/6_final.def \
	  PICTURE=$(PORT_FINAL)/wbm_port_spares.png PICTURE_HIGHLIGHT='$(SPARE_PREFIX)*' \
	  $(VIEWER_EXE) -exit -no_init -gui $(ROOT)/flow/picture.tcl 2>&1 | tee $(PORT_FINAL)/picture_spares.log
	@test -s $(PORT_FINAL)/wbm_port_spares.png

# Views for the top, each corner in a session of its own
# With several corners loaded, every timing view would get the slow corner's
# clock-to-output, which hides hold misses at the top.
PORT_VIEW_CORNERS := slow typ fast
SRAM_MACROS_PORT := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
	RM_IHPSG13_2P_1024x32_c2_bm_bist
PORT_LIBS_slow := $(PORT_SLOW_LIBS)
PORT_LIBS_typ := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach macro,$(SRAM_MACROS_PORT),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
PORT_LIBS_fast := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS_PORT),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

views-wbm_port:
	@test -s $(PORT_RESULTS)/6_final.odb || { echo "views-wbm_port: no final database, run make gds-wbm_port"; exit 1; }
	mkdir -p $(PORT_VIEWS)
	@for corner in $(PORT_VIEW_CORNERS); do \
	  echo "views-wbm_port: $$corner corner"; \
	  case $$corner in slow) libs="$(PORT_LIBS_slow)";; typ) libs="$(PORT_LIBS_typ)";; fast) libs="$(PORT_LIBS_fast)";; esac; \
	  VIEW_CELL=wbm_port VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_LEFS="$(PORT_LEFS)" VIEW_ODB=$(PORT_RESULTS)/6_final.odb \
	  VIEW_SDC=$(PORT_SDC) VIEW_SPEF=$(PORT_RESULTS)/6_final.spef VIEW_DIR=$(PORT_VIEWS) \
	  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(ROOT)/flow/views.tcl \
	    > $(PORT_VIEWS)/views_$$corner.log 2>&1 || { cat $(PORT_VIEWS)/views_$$corner.log; exit 1; }; \
	  test -s $(PORT_VIEWS)/wbm_port_$$corner.lib || { echo "views-wbm_port: no $$corner view"; exit 1; }; \
	done
	@test -s $(PORT_VIEWS)/wbm_port.lef
	@echo "views-wbm_port: wrote $(PORT_VIEWS)"

# Take the placed partition to GDS and views
layout-wbm_port:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cts-wbm_port grt-wbm_port route-wbm_port eco-wbm_port \
	  gds-wbm_port views-wbm_port picture-fill-wbm_port

# Draw a corner of the filled partition: the page map memory's halo, where
# the front-end fill shows beside the rows, with Metal5 and its fill
PORT_FILL_WINDOW := 230 0 330 75
PORT_FILL_LAYERS := 1/0 1/22 5/0 5/22 67/0 67/22
.PHONY: picture-fill-wbm_port
picture-fill-wbm_port:
	@test -s $(PORT_FINAL)/6_final.gds || { echo "picture-fill-wbm_port: no partition GDS, run make gds-wbm_port"; exit 1; }
	$(or $(PYTHON_EXE),python3) $(ROOT)/scripts/fill_picture.py $(PORT_FINAL)/6_final.gds $(PORT_FINAL)/wbm_port_fill.png \
	  --cell wbm_port --window $(PORT_FILL_WINDOW) --layers $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp \
	  --show "$(PORT_FILL_LAYERS)"

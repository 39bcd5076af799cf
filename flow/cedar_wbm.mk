# Top level layout

TOP_FLOW := $(BUILD)/flow/cedar_wbm
TOP_CONFIG := $(ROOT)/flow/cedar_wbm/config.mk
TOP_RESULTS := $(TOP_FLOW)/results/ihp-sg13g2/cedar_wbm/base
TOP_NETLIST ?= $(BUILD)/synth/cedar_wbm/synth.v
TOP_SDC ?= $(ROOT)/constraints/cedar_wbm_flow.sdc
TOP_DEF := $(TOP_FLOW)/cedar_wbm_placed.def

# Partition views
# The top takes the views that the partition flow writes from its routed
# database. Until those exist, it takes an abstract made here from the
# partition's placed database.
PORT_PLACED ?= $(PORT_RESULTS)/3_place.odb
PORT_PLACED_SDC ?= $(PORT_RESULTS)/3_place.sdc
PLACED_ABSTRACT := $(TOP_FLOW)/abstract
ABSTRACT_RESULTS := $(PLACED_ABSTRACT)/work/results/ihp-sg13g2/wbm_port/base
PORT_ABSTRACT := $(if $(wildcard $(PORT_VIEWS)/wbm_port.lef),$(PORT_VIEWS),$(PLACED_ABSTRACT))

# Write each corner's timing view in a session of its own, from an SDC
# without the neighbours' drivers, so that no view carries another corner's
# delays or a driver's delay on every arc.
ABSTRACT_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PORT_CONFIG) WORK_HOME=$(PLACED_ABSTRACT)/work \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_THREADS) ABSTRACT_SOURCE=3_place

# Partition views that hold each input pin to its port budget
# The flow's placement, tree, repair and hold ECO read these in place of the
# partition's own views, so that the top's repair closes the budgets with a
# margin on both sides. They need the routed partition's views, which carry
# its mean clock insertion. The hold margin is the flow's own (0.1 ns in
# repair and in the hold ECO), which every hold check gets.
PORT_BUDGET := $(TOP_FLOW)/budget
BUDGET_MARGIN_SETUP := 0.08
BUDGET_MARGIN_HOLD := 0.0
PORT_BUDGET_LIBS := $(PORT_BUDGET)/wbm_port_slow.lib $(PORT_BUDGET)/wbm_port_fast.lib

$(PORT_BUDGET)/wbm_port_%.lib: $(PORT_ABSTRACT)/wbm_port_%.lib $(ROOT)/constraints/wbm_port_flow.sdc \
		$(ROOT)/flow/budget_views.py $(ROOT)/flow/budget_read.tcl
	@test -s $(PORT_ABSTRACT)/wbm_port_$*_insertion.txt || { echo "budget views: no insertion file in $(PORT_ABSTRACT), route the partition first"; exit 1; }
	python3 $(ROOT)/flow/budget_views.py --sdc $(ROOT)/constraints/wbm_port_flow.sdc --reader $(ROOT)/flow/budget_read.tcl \
	  --view $< --insertion $(PORT_ABSTRACT)/wbm_port_$*_insertion.txt \
	  --margin-setup $(BUDGET_MARGIN_SETUP) --margin-hold $(BUDGET_MARGIN_HOLD) --out $@

.PHONY: budget-views-cedar_wbm budget-views-check
budget-views-cedar_wbm: $(PORT_BUDGET_LIBS)

# A small view must get the checks that its budgets give, and a budget on a
# port that the view lacks must fail
BUDGET_CASES := $(ROOT)/tests/cases/budget_views
budget_case = python3 $(ROOT)/flow/budget_views.py --sdc $(BUDGET_CASES)/$(1).sdc --reader $(ROOT)/flow/budget_read.tcl \
	--view $(BUDGET_CASES)/mini.lib --insertion $(BUDGET_CASES)/insertion.txt \
	--margin-setup 0.08 --margin-hold 0.08 --out $(BUILD)/checks/budget_views/$(1).lib
budget-views-check:
	@mkdir -p $(BUILD)/checks/budget_views
	@$(call budget_case,good)
	@for value in 3.78000 0.83000 5.78000 0.03000; do \
	  grep -q "values(\"$$value\")" $(BUILD)/checks/budget_views/good.lib || \
	    { echo "budget-views-check: FAIL no check of $$value ns in the small view"; exit 1; }; \
	done
	@$(call budget_case,bad) > $(BUILD)/checks/budget_views/bad.log; status=$$?; cat $(BUILD)/checks/budget_views/bad.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FAIL no input pin matches ready_late" $(BUILD)/checks/budget_views/bad.log; then \
	    echo "budget-views-check: FAIL a budget on a missing port passed"; exit 1; fi
	@echo "budget-views-check: the small view's checks are as its budgets give, and the bad budget failed"

# Run the flow from the synthesized netlist, which it must not remake
TOP_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_FLOW) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) SDC_FILE=$(TOP_SDC) \
	WBM_PORT_ABSTRACT=$(PORT_ABSTRACT) WBM_PORT_BUDGET=$(PORT_BUDGET) \
	-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Views that the pictures read
TOP_LEFS = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(PORT_ABSTRACT)/wbm_port.lef

.PHONY: abstract-wbm_port place-cedar_wbm report-cedar_wbm picture-cedar_wbm
.PHONY: cts-cedar_wbm grt-cedar_wbm route-cedar_wbm eco-cedar_wbm gds-cedar_wbm views-cedar_wbm
.PHONY: layout-cedar_wbm

# Remake the placed abstract whenever the partition is placed again
$(PLACED_ABSTRACT)/wbm_port.lef: $(wildcard $(PORT_PLACED) $(PORT_PLACED_SDC))
	@test -f $(PORT_PLACED) || { echo "abstract: no placed partition $(PORT_PLACED)"; exit 1; }
	@echo "abstract: wbm_port from $(PORT_PLACED)"
	rm -rf $(PLACED_ABSTRACT)
	mkdir -p $(ABSTRACT_RESULTS)
	cp $(PORT_PLACED) $(ABSTRACT_RESULTS)/3_place.odb
	grep -v '^set_driving_cell' $(PORT_PLACED_SDC) > $(ABSTRACT_RESULTS)/3_place.sdc
	for corner in slow typ fast; do \
	  $(ABSTRACT_MAKE) CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	cp $(ABSTRACT_RESULTS)/wbm_port_slow.lib $(ABSTRACT_RESULTS)/wbm_port_typ.lib \
	  $(ABSTRACT_RESULTS)/wbm_port_fast.lib $(ABSTRACT_RESULTS)/wbm_port.lef $(PLACED_ABSTRACT)/

abstract-wbm_port: $(PLACED_ABSTRACT)/wbm_port.lef

# Report setup at the slow corner and utilization after global placement,
# and again once the flow has repaired slew and load and legalized the cells
define report_top
	for db in 3_3_place_gp 3_place; do \
	  REPORT_DB=$$db.odb $(TOP_MAKE) CORNERS=slow run RUN_SCRIPT=$(ROOT)/flow/cedar_wbm/place_report.tcl \
	    RUN_LOG_NAME_STEM=$${db}_report > $(TOP_FLOW)/$${db}_report.txt 2>&1 || { tail $(TOP_FLOW)/$${db}_report.txt; exit 1; }; \
	done
	@grep -h "^place report" $(TOP_FLOW)/3_3_place_gp_report.txt $(TOP_FLOW)/3_place_report.txt
endef

# Draw the placed top, its supply straps and its estimated congestion
define picture_top
	cd $(TOP_FLOW) && QT_QPA_PLATFORM=offscreen LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_DEF) \
	  PICTURE=$(TOP_FLOW)/cedar_wbm_placed.png GRID_PICTURE=$(TOP_FLOW)/cedar_wbm_grid.png \
	  CONGESTION=$(TOP_FLOW)/cedar_wbm_congestion.png \
	  $(VIEWER_EXE) -exit -no_init -gui $(ROOT)/flow/cedar_wbm/picture.tcl 2>&1 | tee $(TOP_FLOW)/picture.log
	@test -s $(TOP_FLOW)/cedar_wbm_placed.png && test -s $(TOP_FLOW)/cedar_wbm_grid.png && test -s $(TOP_FLOW)/cedar_wbm_congestion.png
endef

place-cedar_wbm: $(PORT_ABSTRACT)/wbm_port.lef $(PORT_BUDGET_LIBS)
	@test -f $(TOP_NETLIST) || { echo "place: no netlist $(TOP_NETLIST)"; exit 1; }
	@echo "place: cedar_wbm from $(TOP_NETLIST), partition views in $(PORT_ABSTRACT)"
	rm -rf $(TOP_FLOW)/results $(TOP_FLOW)/logs $(TOP_FLOW)/reports $(TOP_FLOW)/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_MAKE) place
	$(TOP_MAKE) 3_place.odb.def
	cp $(TOP_RESULTS)/3_place.odb.def $(TOP_DEF)
	$(report_top)
	$(picture_top)

report-cedar_wbm:
	$(report_top)

picture-cedar_wbm:
	$(picture_top)

# Stages after placement
# Each stage starts from the database that the stage before saved, so a
# changed stage does not run the earlier ones again.
TOP_FINAL := $(TOP_FLOW)/final

# Build the clock trees and repair timing behind them
cts-cedar_wbm:
	@test -s $(TOP_RESULTS)/3_place.odb || { echo "cts-cedar_wbm: no placed database, run make place-cedar_wbm"; exit 1; }
	@echo "cts-cedar_wbm: from $(TOP_RESULTS)/3_place.odb, partition views in $(PORT_ABSTRACT)"
	$(TOP_MAKE) do-cts
	@grep -h "FLW-087[0-9]" $(TOP_FLOW)/logs/ihp-sg13g2/cedar_wbm/base/4_1_cts.log

# Route globally, with repair on the global routes
grt-cedar_wbm:
	@test -s $(TOP_RESULTS)/4_cts.odb || { echo "grt-cedar_wbm: no clock tree database, run make cts-cedar_wbm"; exit 1; }
	@echo "grt-cedar_wbm: from $(TOP_RESULTS)/4_cts.odb"
	$(TOP_MAKE) do-5_1_grt

# Route in detail and fill the rows
route-cedar_wbm:
	@test -s $(TOP_RESULTS)/5_1_grt.odb || { echo "route-cedar_wbm: no global route database, run make grt-cedar_wbm"; exit 1; }
	@echo "route-cedar_wbm: from $(TOP_RESULTS)/5_1_grt.odb"
	$(TOP_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair the last hold misses on the routed top, the fast corner alone loaded
# The stage reads the filled database and writes the one that the GDS stage
# reads, so that it can run again without routing again. The partition pins
# are held to their budgets here too.
TOP_ECO_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib $(PORT_BUDGET)/wbm_port_fast.lib
# After the hold repair the memories' inputs are held under their slew limit
# at the slow corner on the extracted wires (flow/eco_slew.tcl): sign-off
# read one of them 23 ps over the limit where the flow read it just under.
TOP_ECO_SLOW_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(PORT_BUDGET)/wbm_port_slow.lib
TOP_ECO_SLEW_TARGET := 0.55
eco-cedar_wbm:
	@test -s $(TOP_RESULTS)/5_3_fillcell.odb || { echo "eco-cedar_wbm: no routed database, run make route-cedar_wbm"; exit 1; }
	@echo "eco-cedar_wbm: from $(TOP_RESULTS)/5_3_fillcell.odb"
	ECO_LIBS="$(TOP_ECO_LIBS)" ECO_ODB_IN=$(TOP_RESULTS)/5_3_fillcell.odb ECO_ODB_OUT=$(TOP_RESULTS)/5_4_eco.odb \
	  ECO_SDC=$(TOP_SDC) ECO_RC_TCL=$(KIT_DIR)/setRC.tcl ECO_RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  ECO_LAYERS=Metal2-TopMetal1 ECO_HOLD_MARGIN=0.1 ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  ECO_REPORT_DIR=$(TOP_FLOW)/reports/ihp-sg13g2/cedar_wbm/base \
	  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(ROOT)/flow/eco.tcl \
	  > $(TOP_FLOW)/logs/ihp-sg13g2/cedar_wbm/base/5_4_eco.log 2>&1 || { tail -30 $(TOP_FLOW)/logs/ihp-sg13g2/cedar_wbm/base/5_4_eco.log; exit 1; }
	@grep -A1 "^eco:\|FLW-0990" $(TOP_FLOW)/logs/ihp-sg13g2/cedar_wbm/base/5_4_eco.log
	ECO_LIBS="$(TOP_ECO_SLOW_LIBS)" ECO_ODB_IN=$(TOP_RESULTS)/5_4_eco.odb ECO_ODB_OUT=$(TOP_RESULTS)/5_4_slew.odb \
	  ECO_SDC=$(TOP_SDC) ECO_RC_TCL=$(KIT_DIR)/setRC.tcl ECO_RCX_RULES=$(KIT_DIR)/rcx_patterns.rules \
	  ECO_LAYERS=Metal2-TopMetal1 ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  ECO_SLEW_MASTERS="RM_IHPSG13_1P_512x64_c2_bm_bist" ECO_SLEW_TARGET=$(TOP_ECO_SLEW_TARGET) \
	  ECO_REPORT_DIR=$(TOP_FLOW)/reports/ihp-sg13g2/cedar_wbm/base \
	  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(ROOT)/flow/eco_slew.tcl \
	  > $(TOP_FLOW)/logs/ihp-sg13g2/cedar_wbm/base/5_4_slew.log 2>&1 || { tail -30 $(TOP_FLOW)/logs/ihp-sg13g2/cedar_wbm/base/5_4_slew.log; exit 1; }
	@grep -h "FLW-099[1-5]\|^eco-slew:" $(TOP_FLOW)/logs/ihp-sg13g2/cedar_wbm/base/5_4_slew.log
	cp $(TOP_RESULTS)/5_4_slew.odb $(TOP_RESULTS)/5_route.odb

# Write the final database, DEF, netlist and GDS with the partitions and
# memories merged, and draw the top and its spare islands
# Metal fill goes into the database in the final stage's fill hook, none
# within 5 um of a partition; Activ fill goes into the GDS.
gds-cedar_wbm:
	@test -s $(TOP_RESULTS)/5_route.odb || { echo "gds-cedar_wbm: no routed database, run make route-cedar_wbm"; exit 1; }
	@test -s $(PORT_FINAL)/6_final.gds || { echo "gds-cedar_wbm: no partition GDS $(PORT_FINAL)/6_final.gds"; exit 1; }
	@echo "gds-cedar_wbm: from $(TOP_RESULTS)/5_route.odb, partition GDS $(PORT_FINAL)/6_final.gds"
	python3 $(ROOT)/flow/fill_rules.py $(FILL_PLATFORM_RULES) $(TOP_FLOW)/fill_rules.json
	LEVEL_FILL_RULES=$(TOP_FLOW)/fill_rules.json $(TOP_MAKE) WBM_PORT_GDS=$(PORT_FINAL)/6_final.gds do-finish
	@grep "^fill: " $(TOP_FLOW)/logs/ihp-sg13g2/cedar_wbm/base/6_1_fill.log
	$(TOP_MAKE) WBM_PORT_GDS=$(PORT_FINAL)/6_final.gds do-gds
	$(FILL_GDS_PYTHON) $(ROOT)/flow/gds_fill.py $(TOP_RESULTS)/6_final.gds --cell cedar_wbm --activ
	rm -rf $(TOP_FINAL)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v \
	  $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/
	cd $(TOP_FLOW) && QT_QPA_PLATFORM=offscreen LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_FINAL)/6_final.def \
	  PICTURE=$(TOP_FINAL)/cedar_wbm.png \
	  $(VIEWER_EXE) -exit -no_init $(ROOT)/flow/picture.tcl 2>&1 | tee $(TOP_FINAL)/picture.log
	@test -s $(TOP_FINAL)/cedar_wbm.png
	cd $(TOP_FLOW) && QT_QPA_PLATFORM=offscreen LEFS="$(TOP_LEFS)" PICTURE_DEF=$(TOP_FINAL)/6_final.def \
	  PICTURE=$(TOP_FINAL)/cedar_wbm_spares.png PICTURE_HIGHLIGHT='$(SPARE_PREFIX)*' \
	  $(VIEWER_EXE) -exit -no_init -gui $(ROOT)/flow/picture.tcl 2>&1 | tee $(TOP_FINAL)/picture_spares.log
	@test -s $(TOP_FINAL)/cedar_wbm_spares.png

# Views of the top for the chip, each corner in a session of its own
TOP_VIEWS := $(TOP_FLOW)/views
TOP_VIEW_LIBS_slow := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib $(PORT_VIEWS)/wbm_port_slow.lib
TOP_VIEW_LIBS_typ := $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $(PORT_VIEWS)/wbm_port_typ.lib
TOP_VIEW_LIBS_fast := $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib $(PORT_VIEWS)/wbm_port_fast.lib

views-cedar_wbm:
	@test -s $(TOP_RESULTS)/6_final.odb || { echo "views-cedar_wbm: no final database, run make gds-cedar_wbm"; exit 1; }
	mkdir -p $(TOP_VIEWS)
	@for corner in slow typ fast; do \
	  echo "views-cedar_wbm: $$corner corner"; \
	  case $$corner in slow) libs="$(TOP_VIEW_LIBS_slow)";; typ) libs="$(TOP_VIEW_LIBS_typ)";; fast) libs="$(TOP_VIEW_LIBS_fast)";; esac; \
	  VIEW_CELL=cedar_wbm VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_LEFS="$(TOP_LEFS)" VIEW_ODB=$(TOP_RESULTS)/6_final.odb \
	  VIEW_SDC=$(TOP_SDC) VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_DIR=$(TOP_VIEWS) \
	  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(ROOT)/flow/views.tcl \
	    > $(TOP_VIEWS)/views_$$corner.log 2>&1 || { cat $(TOP_VIEWS)/views_$$corner.log; exit 1; }; \
	  test -s $(TOP_VIEWS)/cedar_wbm_$$corner.lib || { echo "views-cedar_wbm: no $$corner view"; exit 1; }; \
	done
	@test -s $(TOP_VIEWS)/cedar_wbm.lef
	@echo "views-cedar_wbm: wrote $(TOP_VIEWS)"

# Take the placed top to GDS and views
layout-cedar_wbm:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cts-cedar_wbm grt-cedar_wbm route-cedar_wbm \
	  eco-cedar_wbm gds-cedar_wbm views-cedar_wbm

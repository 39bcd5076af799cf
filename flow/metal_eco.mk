# Metal-only changes on the spare cells of a routed level

# The change starts from the level's final database and writes its results as
# a flow variant beside the base one, so the base layout stays as it is.
METAL_ECO_VARIANT := metal_eco
METAL_ECO_EDIT_wbm_port ?= $(ROOT)/tests/cases/metal_eco/rehearsal.edit
METAL_ECO_EDIT_cedar_wbm ?=
METAL_ECO_LAYERS_wbm_port := Metal2-Metal5
METAL_ECO_LAYERS_cedar_wbm := Metal2-TopMetal1
METAL_ECO_ADJUST_wbm_port := Metal2 0.45 Metal3 0.4 Metal4 0.15 Metal5 0.15
METAL_ECO_ADJUST_cedar_wbm := Metal2 0.45 Metal3 0.4 Metal4 0.15 Metal5 0.15 TopMetal1 0.15
METAL_ECO_FILL_wbm_port := --drop TopMetal2
METAL_ECO_FILL_cedar_wbm :=
METAL_ECO_PARTITIONS_wbm_port :=
METAL_ECO_PARTITIONS_cedar_wbm := wbm_port
METAL_ECO_GDS_FILL_wbm_port = --activ --topmetal2-lanes $(TOP_STRAP_OFFSET) $(TOP_STRAP_LANE_PITCH) --strap-width $(TOP_STRAP_WIDTH)
METAL_ECO_GDS_FILL_cedar_wbm = --activ
METAL_ECO_FLOW_wbm_port = $(PORT_FLOW)
METAL_ECO_FLOW_cedar_wbm = $(TOP_FLOW)
METAL_ECO_MAKE_wbm_port = $(PORT_MAKE)
METAL_ECO_MAKE_cedar_wbm = $(TOP_MAKE) WBM_PORT_GDS=$(PORT_FINAL)/6_final.gds

# Views of the changed level, each corner in a session of its own
METAL_ECO_LEFS_wbm_port = $(PORT_LEFS)
METAL_ECO_LEFS_cedar_wbm = $(TOP_LEFS)
METAL_ECO_SDC_wbm_port = $(PORT_SDC)
METAL_ECO_SDC_cedar_wbm = $(TOP_SDC)
METAL_ECO_LIBS_wbm_port_slow = $(PORT_LIBS_slow)
METAL_ECO_LIBS_wbm_port_typ = $(PORT_LIBS_typ)
METAL_ECO_LIBS_wbm_port_fast = $(PORT_LIBS_fast)
METAL_ECO_LIBS_cedar_wbm_slow = $(TOP_VIEW_LIBS_slow)
METAL_ECO_LIBS_cedar_wbm_typ = $(TOP_VIEW_LIBS_typ)
METAL_ECO_LIBS_cedar_wbm_fast = $(TOP_VIEW_LIBS_fast)

# Sign-off constraints for the timing through the used spares, in func
METAL_ECO_TIMING_SDC_wbm_port := $(ROOT)/constraints/wbm_port.sdc
METAL_ECO_TIMING_SDC_cedar_wbm := $(ROOT)/constraints/cedar_wbm.sdc

# Run the edit, then write the final database, DEF, netlist, SPEF and GDS,
# and the level's timing views and abstract
# The edit takes the level's metal fill away and makes it again after
# routing, by the level's rules; the GDS gets its Activ (and the partition's
# TopMetal2) fill as in the level's own flow.
define metal_eco_rule
.PHONY: metal-eco-$(1)
metal-eco-$(1):
	@test -n "$$(METAL_ECO_EDIT_$(1))" || { echo "metal-eco-$(1): no edit file, give METAL_ECO_EDIT_$(1)=FILE"; exit 1; }
	@test -s $$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/base/6_final.odb || { echo "metal-eco-$(1): no final database, run make layout-$(1)"; exit 1; }
	@echo "metal-eco-$(1): $$(METAL_ECO_EDIT_$(1)) on $$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/base/6_final.odb"
	rm -rf $$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT) \
	  $$(METAL_ECO_FLOW_$(1))/logs/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT) \
	  $$(METAL_ECO_FLOW_$(1))/reports/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT) $$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)
	mkdir -p $$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT) \
	  $$(METAL_ECO_FLOW_$(1))/logs/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT) \
	  $$(METAL_ECO_FLOW_$(1))/reports/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT) $$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)
	python3 $(ROOT)/flow/fill_rules.py $(FILL_PLATFORM_RULES) $$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)/fill_rules.json \
	  $$(METAL_ECO_FILL_$(1))
	LEVEL_FILL_RULES=$$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)/fill_rules.json FILL_PARTITIONS="$$(METAL_ECO_PARTITIONS_$(1))" \
	ECO_ODB_IN=$$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/base/6_final.odb \
	  ECO_ODB_OUT=$$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT)/6_1_fill.odb \
	  ECO_EDIT=$$(METAL_ECO_EDIT_$(1)) ECO_SPARE_PREFIX=$(SPARE_PREFIX) ECO_LAYERS=$$(METAL_ECO_LAYERS_$(1)) \
	  ECO_LAYER_ADJUSTMENTS="$$(METAL_ECO_ADJUST_$(1))" \
	  ECO_REPORT_DIR=$$(METAL_ECO_FLOW_$(1))/reports/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT) \
	  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(ROOT)/flow/metal_eco.tcl \
	  > $$(METAL_ECO_FLOW_$(1))/logs/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT)/6_0_metal_eco.log 2>&1; \
	  status=$$$$?; grep -h "FLW-098\|FLW-0979\|^fill: " $$(METAL_ECO_FLOW_$(1))/logs/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT)/6_0_metal_eco.log; exit $$$$status
	cp $$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/base/6_final.sdc \
	  $$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT)/6_1_fill.sdc
	cp $$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/base/6_final.sdc \
	  $$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT)/6_final.sdc
	$$(METAL_ECO_MAKE_$(1)) FLOW_VARIANT=$(METAL_ECO_VARIANT) do-6_report do-gds
	$(FILL_GDS_PYTHON) $(ROOT)/flow/gds_fill.py $$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT)/6_final.gds \
	  --cell $(1) $$(METAL_ECO_GDS_FILL_$(1))
	cd $$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT) && \
	  cp 6_final.def 6_final.gds 6_final.v 6_final.sdc 6_final.spef $$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)/
	@for corner in slow typ fast; do \
	  echo "metal-eco-$(1): $$$$corner view"; \
	  case $$$$corner in slow) libs="$$(METAL_ECO_LIBS_$(1)_slow)";; typ) libs="$$(METAL_ECO_LIBS_$(1)_typ)";; \
	    fast) libs="$$(METAL_ECO_LIBS_$(1)_fast)";; esac; \
	  VIEW_CELL=$(1) VIEW_CORNER=$$$$corner VIEW_LIBS="$$$$libs" \
	  VIEW_LEFS="$$(METAL_ECO_LEFS_$(1))" VIEW_ODB=$$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT)/6_final.odb \
	  VIEW_SDC=$$(METAL_ECO_SDC_$(1)) VIEW_SPEF=$$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)/6_final.spef \
	  VIEW_DIR=$$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT) \
	  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(ROOT)/flow/views.tcl \
	    > $$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)/views_$$$$corner.log 2>&1 \
	    || { tail -20 $$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)/views_$$$$corner.log; exit 1; }; \
	  test -s $$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)/$(1)_$$$$corner.lib || { echo "metal-eco-$(1): no $$$$corner view"; exit 1; }; \
	done
	@for corner in slow fast; do \
	  case $$$$corner in slow) libs="$$(METAL_ECO_LIBS_$(1)_slow)"; check=max;; fast) libs="$$(METAL_ECO_LIBS_$(1)_fast)"; check=min;; esac; \
	  TIMING_CORNER=$$$$corner TIMING_CHECK=$$$$check TIMING_LIBS="$$$$libs" TIMING_LEFS="$$(METAL_ECO_LEFS_$(1))" \
	  TIMING_ODB=$$(METAL_ECO_FLOW_$(1))/results/ihp-sg13g2/$(1)/$(METAL_ECO_VARIANT)/6_final.odb \
	  TIMING_SDC=$$(METAL_ECO_TIMING_SDC_$(1)) TIMING_MODE=func TIMING_SPARE_PREFIX=$(SPARE_PREFIX) \
	  TIMING_SPEF=$$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)/6_final.spef \
	  $(PNR_EXE) -exit -no_init -threads $(LAYOUT_THREADS) $(ROOT)/flow/metal_eco_timing.tcl \
	    > $$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)/metal_eco_timing_$$$$corner.txt 2>&1; \
	  status=$$$$?; grep -h "^metal-eco timing: .*worst\|FLW-098[678]" $$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)/metal_eco_timing_$$$$corner.txt; \
	  if [ $$$$status -ne 0 ] || ! grep -q "^metal-eco timing: .*worst slack" $$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)/metal_eco_timing_$$$$corner.txt; then \
	    echo "metal-eco-$(1): timing through the used spares failed at the $$$$corner corner"; exit 1; fi; \
	done
	@echo "metal-eco-$(1): wrote $$(METAL_ECO_FLOW_$(1))/$(METAL_ECO_VARIANT)"
endef
$(foreach level,wbm_port cedar_wbm,$(eval $(call metal_eco_rule,$(level))))

# The stage must refuse, in a variant of its own, an edit that names a cell that is not a spare, or one
# that the layout lacks, before it changes anything
.PHONY: metal-eco-bad
metal-eco-bad:
	@for edit in not_spare missing_cell; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal-eco-wbm_port \
	    METAL_ECO_VARIANT=metal_eco_bad METAL_ECO_EDIT_wbm_port=$(ROOT)/tests/cases/metal_eco/$$edit.edit \
	    > $(BUILD)/metal_eco_$$edit.log 2>&1; \
	  status=$$?; grep "FLW-0980" $(BUILD)/metal_eco_$$edit.log; \
	  if [ $$status -eq 0 ] || ! grep -q "FLW-0980" $(BUILD)/metal_eco_$$edit.log; then \
	    echo "metal-eco-bad: the edit $$edit.edit was not refused"; exit 1; fi; \
	done; \
	echo "metal-eco-bad: both bad edits refused"

# Spare islands of both levels, as placed

# Islands that each level's grid gives, and the plan's bound on the distance
# from any register to its nearest island
SPARE_BOUND_UM := 200
SPARE_TABLE ?= $(ROOT)/doc/spare_cells.rst
SPARE_BAD_DIR ?= $(BUILD)/spare_bad
spare_islands = $(shell sed -n 's/^export SPARE_ISLANDS = //p' $(ROOT)/flow/$(1)/config.mk)
spare_table = python3 $(ROOT)/scripts/spare_table.py --prefix $(SPARE_PREFIX) --mix "$(SPARE_MIX)" \
	--lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
	  $(foreach macro,$(SRAM_MACROS_PORT),$(SRAM_DIR)/lef/$(macro).lef) $(wildcard $(PORT_VIEWS)/wbm_port.lef)

.PHONY: spare-table spare-table-bad

# Write the table from both final layouts
spare-table:
	@$(spare_table) --commit "$$(cat $(BUILD)/build_commit.txt 2>/dev/null || git -C $(ROOT) rev-parse --short HEAD)" \
	  --level wbm_port $(PORT_FINAL)/6_final.def $(call spare_islands,wbm_port) $(SPARE_BOUND_UM) \
	  --level cedar_wbm $(TOP_FINAL)/6_final.def $(call spare_islands,cedar_wbm) $(SPARE_BOUND_UM) \
	  --out $(SPARE_TABLE)

# The table must fail on a partition layout with one island taken out, the
# final one or, where only placement has run, the placed one
SPARE_BAD_DEF ?= $(PORT_FINAL)/6_final.def
spare-table-bad:
	@rm -rf $(SPARE_BAD_DIR) && mkdir -p $(SPARE_BAD_DIR)
	@echo "spare-table-bad: taking island $(SPARE_PREFIX)05 out of a copy of the partition's DEF"
	@grep -v "^ *- $(SPARE_PREFIX)05_" $(SPARE_BAD_DEF) > $(SPARE_BAD_DIR)/6_final.def
	@$(spare_table) --level wbm_port $(SPARE_BAD_DIR)/6_final.def $(call spare_islands,wbm_port) $(SPARE_BOUND_UM) \
	  > $(SPARE_BAD_DIR)/spare_table.log; status=$$?; cat $(SPARE_BAD_DIR)/spare_table.log; \
	  if [ $$status -eq 0 ]; then echo "spare-table-bad: FAIL the layout without an island passed"; exit 1; fi
	@grep -q "FAIL wbm_port: 26 islands where 27 are planned" $(SPARE_BAD_DIR)/spare_table.log || \
	  { echo "spare-table-bad: FAIL no message for the missing island"; exit 1; }
	@echo "spare-table-bad: the layout without an island failed, as it must"

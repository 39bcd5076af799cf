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

# Edit files of the metal-only changes on each level, and the layout that
# carries them. No released layout carries one; the partition's rehearsal is
# not released.
SPARE_CHANGES_wbm_port ?=
SPARE_CHANGES_cedar_wbm ?=
SPARE_DEF_wbm_port ?= $(PORT_FINAL)/6_final.def
SPARE_DEF_cedar_wbm ?= $(TOP_FINAL)/6_final.def
spare_changes = $(foreach edit,$(SPARE_CHANGES_$(1)),--change $(1) $(edit))

.PHONY: spare-table spare-table-bad spare-change-bad

# Write the table from both final layouts
spare-table:
	@$(spare_table) --commit "$$(cat $(BUILD)/build_commit.txt 2>/dev/null || git -C $(ROOT) rev-parse --short HEAD)" \
	  --level wbm_port $(SPARE_DEF_wbm_port) $(call spare_islands,wbm_port) $(SPARE_BOUND_UM) \
	  --level cedar_wbm $(SPARE_DEF_cedar_wbm) $(call spare_islands,cedar_wbm) $(SPARE_BOUND_UM) \
	  $(call spare_changes,wbm_port) $(call spare_changes,cedar_wbm) \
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
	@planned=$(call spare_islands,wbm_port); \
	  grep -q "FAIL wbm_port: $$((planned - 1)) islands where $$planned are planned" $(SPARE_BAD_DIR)/spare_table.log || \
	  { echo "spare-table-bad: FAIL no message for the missing island"; exit 1; }
	@echo "spare-table-bad: the layout without an island failed, as it must"

# On the partition's rehearsal layout the rehearsal edit must pass with
# spare_20's two inverters, and the same change written for island spare_21
# must fail on both islands
SPARE_CHANGE_DIR ?= $(BUILD)/spare_change
SPARE_REHEARSAL_DEF ?= $(PORT_FLOW)/metal_eco/6_final.def
spare_rehearsal = $(spare_table) --level wbm_port $(SPARE_REHEARSAL_DEF) $(call spare_islands,wbm_port) $(SPARE_BOUND_UM)
spare-change-bad:
	@test -s $(SPARE_REHEARSAL_DEF) || \
	  { echo "spare-change-bad: FAIL no rehearsal layout $(SPARE_REHEARSAL_DEF), run make metal-eco-wbm_port"; exit 1; }
	@rm -rf $(SPARE_CHANGE_DIR) && mkdir -p $(SPARE_CHANGE_DIR)

	@echo "spare-change-bad: checking the rehearsal edit against $(SPARE_REHEARSAL_DEF)"
	@set -o pipefail; $(spare_rehearsal) --change wbm_port $(ROOT)/tests/cases/metal_eco/rehearsal.edit \
	  --out $(SPARE_CHANGE_DIR)/spare_cells.rst | tee $(SPARE_CHANGE_DIR)/rehearsal.log || \
	  { echo "spare-change-bad: FAIL the rehearsal edit did not pass"; exit 1; }
	@grep -q "wbm_port: 1 island and 2 cells used by rehearsal.edit" $(SPARE_CHANGE_DIR)/rehearsal.log && \
	  grep -q "2: \`\`$(SPARE_PREFIX)20_inv0\`\`, \`\`$(SPARE_PREFIX)20_inv1\`\`" $(SPARE_CHANGE_DIR)/spare_cells.rst || \
	  { echo "spare-change-bad: FAIL the table does not give spare_20's two inverters to the rehearsal"; exit 1; }

	@echo "spare-change-bad: checking the edit written for island $(SPARE_PREFIX)21"
	@$(spare_rehearsal) --change wbm_port $(ROOT)/tests/cases/spare_table/wrong_island.edit \
	  > $(SPARE_CHANGE_DIR)/wrong_island.log; status=$$?; cat $(SPARE_CHANGE_DIR)/wrong_island.log; \
	  if [ $$status -eq 0 ]; then echo "spare-change-bad: FAIL the edit for the wrong island passed"; exit 1; fi
	@grep -q "FAIL wbm_port: $(SPARE_PREFIX)20_inv0 is in use in the layout, but no change uses it" \
	  $(SPARE_CHANGE_DIR)/wrong_island.log && \
	  grep -q "FAIL wbm_port: $(SPARE_PREFIX)21_inv0 is used by wrong_island.edit, but the layout shows it unused" \
	  $(SPARE_CHANGE_DIR)/wrong_island.log || \
	  { echo "spare-change-bad: FAIL no message naming the spares of both islands"; exit 1; }
	@echo "spare-change-bad: the edit for the wrong island failed, as it must"

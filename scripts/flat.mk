# Flat timing of both levels

FLAT_MODE ?= func
FLAT_DIR ?= $(BUILD)/flat/$(FLAT_MODE)
FLAT_MODES := func shift flow

# Sign-off's two modes hold scan_en and test_mode constant. The flows'
# constraints leave both free, so their third mode is the one that times
# those controls across the levels.
FLAT_TOP_SDC_func := $(ROOT)/constraints/cedar_wbm.sdc
FLAT_TOP_SDC_shift := $(ROOT)/constraints/cedar_wbm.sdc
FLAT_TOP_SDC_flow := $(ROOT)/constraints/cedar_wbm_flow.sdc
FLAT_SUMMARY ?= $(ROOT)/runs/flat_summary.txt
FLAT_CORNERS := slow fast
FLAT_TIGHTEN ?= 0.0
FLAT_OFFSET_LIMIT ?=
FLAT_PORT_SDC ?= $(ROOT)/constraints/wbm_port_flow.sdc
FLAT_PORT_TOML ?= $(ROOT)/signoff/wbm_port.toml
FLAT_THREADS := 4

# Timer: the place-and-route tool, or the open timer (sta) given on the command line
FLAT_STA_EXE ?= $(PNR_EXE)

# Views and extraction corners
FLAT_SPEF_slow := slow_1p08V_125C
FLAT_SPEF_fast := fast_1p32V_m40C
FLAT_LIBS_slow := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FLAT_LIBS_fast := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

# Sign-off's extraction of both levels where both folders hold the netlist and
# the SPEF, else the flows' own. The two extractions differ by about 0.2 ns of
# clock insertion at the slow corner, so the levels never mix them.
FLAT_PORT_SIGNOFF ?= $(BUILD)/signoff/wbm_port
FLAT_TOP_SIGNOFF ?= $(BUILD)/signoff/cedar_wbm
flat_signed = $(if $(wildcard $(1)/parasitics/$(FLAT_SPEF_slow).spef),$(wildcard $(1)/layout/final.v))
flat_both_signed = $(and $(call flat_signed,$(FLAT_PORT_SIGNOFF)),$(call flat_signed,$(FLAT_TOP_SIGNOFF)))

# Partition: its sign-off's extraction, else the flow's final database
FLAT_PORT_FINAL ?= $(BUILD)/flow/wbm_port/final
flat_port_signed = $(if $(flat_both_signed),$(call flat_signed,$(FLAT_PORT_SIGNOFF)))
flat_port_netlist = $(if $(flat_port_signed),$(FLAT_PORT_SIGNOFF)/layout/final.v,$(FLAT_PORT_FINAL)/6_final.v)
flat_port_spef = $(if $(flat_port_signed),$(FLAT_PORT_SIGNOFF)/parasitics/$(FLAT_SPEF_$(1)).spef,$(FLAT_PORT_FINAL)/6_final.spef)

# Top: sign-off's extraction, else the flow's final database, else wires
# estimated by the place-and-route tool from the last saved stage
FLAT_TOP_FINAL ?= $(BUILD)/flow/cedar_wbm/final
FLAT_TOP_RESULTS ?= $(BUILD)/flow/cedar_wbm/results/ihp-sg13g2/cedar_wbm/base
FLAT_TOP_DB ?= $(lastword $(wildcard $(addprefix $(FLAT_TOP_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb)))
FLAT_RC_TCL ?= $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
flat_top_signed = $(if $(flat_both_signed),$(call flat_signed,$(FLAT_TOP_SIGNOFF)))
flat_top_final = $(wildcard $(FLAT_TOP_FINAL)/6_final.v)
flat_top_estimate = $(if $(flat_top_signed)$(flat_top_final),,$(FLAT_TOP_DB))
flat_top_netlist = $(or $(flat_top_signed),$(flat_top_final),$(FLAT_DIR)/estimate/cedar_wbm.v)
flat_top_spef = $(if $(flat_top_signed),$(FLAT_TOP_SIGNOFF)/parasitics/$(FLAT_SPEF_$(1)).spef,$(if $(flat_top_final),$(FLAT_TOP_FINAL)/6_final.spef,$(FLAT_DIR)/estimate/cedar_wbm.spef))

.PHONY: flat flat-bad flat-modes flat-summary flat-summary-bad

define flat_newline


endef

# Run one corner in a session of its own
define flat_corner
	mkdir -p $(FLAT_DIR)
	FLAT_CORNER=$(1) FLAT_MODE=$(FLAT_MODE) FLAT_OUT=$(FLAT_DIR) FLAT_TIGHTEN=$(FLAT_TIGHTEN) FLAT_OFFSET_LIMIT=$(FLAT_OFFSET_LIMIT) \
	  FLAT_LIBS="$(FLAT_LIBS_$(1))" FLAT_ESTIMATE="$(notdir $(flat_top_estimate))" \
	  FLAT_PORT_NETLIST=$(flat_port_netlist) FLAT_PORT_SPEF=$(call flat_port_spef,$(1)) \
	  FLAT_TOP_NETLIST=$(flat_top_netlist) FLAT_TOP_SPEF=$(call flat_top_spef,$(1)) \
	  FLAT_TOP_SDC=$(FLAT_TOP_SDC_$(FLAT_MODE)) FLAT_PORT_SDC=$(FLAT_PORT_SDC) FLAT_PORT_TOML=$(FLAT_PORT_TOML) \
	  $(FLAT_STA_EXE) -exit -no_init -threads $(FLAT_THREADS) $(ROOT)/scripts/flat_timing.tcl 2>&1 \
	  | tee $(FLAT_DIR)/$(1).log | grep --line-buffered '^flat $(1): .*s)$$' || true
endef

# Count both corners; a corner without its closing line fails
define flat_count
	@passed=0; failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  line=$$(grep -E "^flat $$corner: [0-9]+ passed, [0-9]+ failed$$" $(FLAT_DIR)/$$corner.txt 2>/dev/null); \
	  if [ -z "$$line" ]; then \
	    echo "flat $$corner: no result, see $(FLAT_DIR)/$$corner.log"; tail -5 $(FLAT_DIR)/$$corner.log; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  cat $(FLAT_DIR)/$$corner.txt; \
	  set -- $$(echo "$$line" | sed 's/^flat [a-z]*: \([0-9]*\) passed, \([0-9]*\) failed$$/\1 \2/'); \
	  passed=$$((passed + $$1)); failed=$$((failed + $$2)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

flat:
	@test -n "$(FLAT_STA_EXE)" || { echo "flat: no timer"; exit 1; }
	rm -rf $(FLAT_DIR)
	mkdir -p $(FLAT_DIR)/estimate
	@echo "flat: partition $(flat_port_netlist), top $(flat_top_netlist)"
	$(if $(flat_top_estimate), \
	  FLAT_LIBS="$(FLAT_LIBS_slow)" FLAT_TOP_DB=$(flat_top_estimate) FLAT_RC_TCL=$(FLAT_RC_TCL) \
	  FLAT_OUT=$(FLAT_DIR)/estimate $(PNR_EXE) -exit -no_init $(ROOT)/scripts/flat_estimate.tcl \
	  > $(FLAT_DIR)/estimate/estimate.log 2>&1 || { tail $(FLAT_DIR)/estimate/estimate.log; exit 1; })
	$(foreach corner,$(FLAT_CORNERS),$(call flat_corner,$(corner))$(flat_newline))
	$(flat_count)

# Both modes, then the summary of both; a mode that fails still gets its summary row
flat-modes:
	@failed=""; \
	for mode in $(FLAT_MODES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat FLAT_MODE=$$mode FLAT_DIR=$(BUILD)/flat/$$mode \
	    || failed="$$failed $$mode"; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-summary || failed="$$failed summary"; \
	if [ -n "$$failed" ]; then echo "flat-modes: failed:$$failed"; exit 1; fi

# The committed summary of both modes at both corners, generated from their tables
flat-summary:
	python3 $(ROOT)/scripts/flat_summary.py --build $(BUILD)/flat --modes "$(FLAT_MODES)" \
	  --corners "$(FLAT_CORNERS)" --commit "$$(git -C $(ROOT) rev-parse --short HEAD)" --root $(ROOT) --out $(FLAT_SUMMARY)

# Budgets tightened by 3 ns must fail
FLAT_BAD_DIR = $(BUILD)/flat_bad
flat-bad:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat FLAT_TIGHTEN=3.0 \
	  FLAT_DIR=$(FLAT_BAD_DIR) FLAT_CORNERS=slow > $(FLAT_BAD_DIR).log 2>&1; \
	  status=$$?; tail -3 $(FLAT_BAD_DIR).log; \
	  if [ $$status -eq 0 ]; then echo "flat: the tightened budgets passed"; exit 1; fi
	@grep -E "(arrival|needs) max .* FAIL" $(FLAT_BAD_DIR)/slow.txt | head -5
	@echo "flat: the tightened budgets failed, as they must"

# A table cut before its closing count must fail the summary
FLAT_SUMMARY_BAD_DIR = $(BUILD)/flat_summary_bad
flat-summary-bad:
	@test -f $(BUILD)/flat/func/slow.tsv || { echo "flat-summary-bad: no table $(BUILD)/flat/func/slow.tsv to cut"; exit 1; }
	rm -rf $(FLAT_SUMMARY_BAD_DIR)
	mkdir -p $(FLAT_SUMMARY_BAD_DIR)/func
	grep -v '^count' $(BUILD)/flat/func/slow.tsv > $(FLAT_SUMMARY_BAD_DIR)/func/slow.tsv
	@if python3 $(ROOT)/scripts/flat_summary.py --build $(FLAT_SUMMARY_BAD_DIR) --modes func --corners slow \
	  --commit bad --out $(FLAT_SUMMARY_BAD_DIR)/summary.txt; then \
	  echo "flat-summary-bad: the cut table passed"; exit 1; fi
	@grep "no closing count" $(FLAT_SUMMARY_BAD_DIR)/summary.txt
	@echo "flat-summary-bad: the cut table failed, as it must"

# Budget table of every partition port group, written from the flat tables of
# func and shift. The flows' mode, the only one that times the test controls,
# adds their section (BUDGET_TABLE_CONTROLS= leaves it out). The script exits
# with 3 when it wrote a table with failing rows, and with 1 when it wrote none.
BUDGET_TABLE ?= $(ROOT)/doc/budget_table.rst
BUDGET_TABLE_CONTROLS ?= flow
budget_table = python3 $(ROOT)/scripts/budget_table.py --commit-file $(BUILD)/build_commit.txt \
  --signoff $(BUILD)/signoff --views $(BUILD)/flow/wbm_port/views

.PHONY: budget-table budget-table-bad

budget-table:
	@test -n "$(strip $(RUN_NAME))" || { echo "budget-table: give the run, as in make budget-table RUN_NAME=\"runs 15\""; exit 1; }
	$(budget_table) --flat $(BUILD)/flat --run "$(RUN_NAME)" --output $(BUDGET_TABLE) \
	  $(if $(BUDGET_TABLE_CONTROLS),--control-mode $(BUDGET_TABLE_CONTROLS))

# A damaged figure and a missing corner must each fail the table
BUDGET_TABLE_BAD_DIR = $(BUILD)/budget_table_bad
budget-table-bad:
	@test -f $(BUILD)/flat/func/slow.tsv || { echo "budget-table-bad: no table $(BUILD)/flat/func/slow.tsv to damage"; exit 1; }
	rm -rf $(BUDGET_TABLE_BAD_DIR)
	@for case in figure corner; do \
	  mkdir -p $(BUDGET_TABLE_BAD_DIR)/$$case; \
	  for mode in func shift; do cp -r $(BUILD)/flat/$$mode $(BUDGET_TABLE_BAD_DIR)/$$case/; done; \
	done
	awk -F '\t' -v OFS='\t' '$$1 == "mac_credit out needs max" && $$2 == "u_port2" { $$3 = "1.48O" } 1' \
	  $(BUILD)/flat/func/slow.tsv > $(BUDGET_TABLE_BAD_DIR)/figure/func/slow.tsv
	rm $(BUDGET_TABLE_BAD_DIR)/corner/shift/fast.tsv
	@for case in figure corner; do \
	  if $(budget_table) --flat $(BUDGET_TABLE_BAD_DIR)/$$case --run budget-table-bad \
	    --output $(BUDGET_TABLE_BAD_DIR)/$$case/budget_table.rst > $(BUDGET_TABLE_BAD_DIR)/$$case.log 2>&1; then \
	    echo "budget-table-bad: the $$case case passed"; exit 1; \
	  fi; \
	  test ! -e $(BUDGET_TABLE_BAD_DIR)/$$case/budget_table.rst || { echo "budget-table-bad: the $$case case wrote a table"; exit 1; }; \
	done
	@grep "figure '1.48O' is not a number" $(BUDGET_TABLE_BAD_DIR)/figure.log
	@grep "no table .*/corner/shift/fast.tsv" $(BUDGET_TABLE_BAD_DIR)/corner.log
	@echo "budget-table-bad: the damaged figure and the missing corner failed, as they must"

# Hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS := wbm_port cedar_wbm
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_FLAT_MODES := func shift flow
HANDOFF_FLAT_CORNERS := slow fast
HANDOFF_MANIFEST = python3 $(ROOT)/scripts/handoff_manifest.py --build $(BUILD) --root $(ROOT) \
	--levels "$(HANDOFF_LEVELS)" --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	--flat-modes "$(HANDOFF_FLAT_MODES)" --flat-corners "$(HANDOFF_FLAT_CORNERS)"
PIN_ORDER_DOC := $(ROOT)/doc/pin_order.rst
PIN_ORDER_DEFS = $(PORT_FINAL)/6_final.def $(TOP_FINAL)/6_final.def
BUDGET_TABLE_DOC := $(ROOT)/doc/budget_table.rst

# Write the pin orders of both final layouts to a file
pin_order = python3 $(ROOT)/scripts/pin_order.py --partition $(PORT_FINAL)/6_final.def \
	--top $(TOP_FINAL)/6_final.def --output $(1)

# Sign-off's extraction corner of each view corner
HANDOFF_SPEF_slow := slow_1p08V_125C
HANDOFF_SPEF_typ := typ_1p20V_25C
HANDOFF_SPEF_fast := fast_1p32V_m40C

# Files of each level, as source:name in the hand-off
HANDOFF_FILES_wbm_port = \
	$(PORT_FINAL)/6_final.gds:wbm_port.gds \
	$(PORT_VIEWS)/wbm_port.lef:wbm_port.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(PORT_VIEWS)/wbm_port_$(corner).lib:wbm_port_$(corner).lib) \
	$(PORT_FINAL)/6_final.v:wbm_port.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/signoff/wbm_port/parasitics/$(HANDOFF_SPEF_$(corner)).spef:wbm_port_$(corner).spef) \
	$(ROOT)/constraints/wbm_port_flow.sdc:wbm_port_flow.sdc
HANDOFF_FILES_cedar_wbm = \
	$(TOP_FINAL)/6_final.gds:cedar_wbm.gds \
	$(TOP_VIEWS)/cedar_wbm.lef:cedar_wbm.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/cedar_wbm_$(corner).lib:cedar_wbm_$(corner).lib) \
	$(TOP_FINAL)/6_final.v:cedar_wbm.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/signoff/cedar_wbm/parasitics/$(HANDOFF_SPEF_$(corner)).spef:cedar_wbm_$(corner).spef) \
	$(ROOT)/constraints/cedar_wbm_flow.sdc:cedar_wbm_flow.sdc

# Flat timing of both levels, as source:name under timing/
HANDOFF_FILES_timing = $(ROOT)/runs/flat_summary.txt:flat_summary.txt \
	$(foreach mode,$(HANDOFF_FLAT_MODES),$(foreach corner,$(HANDOFF_FLAT_CORNERS), \
	  $(foreach report,txt setup.txt hold.txt,$(BUILD)/flat/$(mode)/$(corner).$(report):$(mode)/$(corner).$(report))))

# Reports of the hand-off checks, as source:name
HANDOFF_FILES_reports = $(or $(IR_REPORT),$(BUILD)/reports/ir_report.txt):ir_report.txt \
	$(or $(ONE_ABSTRACT),$(BUILD)/reports/one_abstract.txt):one_abstract.txt

# Fail on every missing file, naming each
define handoff_require
	@missing=0; \
	for file in $(1); do \
	  test -s $$file || { echo "$(2): missing $$file"; missing=1; }; \
	done; \
	test $$missing -eq 0
endef

# Copy source:name pairs into a folder of the hand-off
define handoff_copy
	@for pair in $(1); do \
	  echo "handoff: $(2)$${pair#*:}"; \
	  mkdir -p $$(dirname $(HANDOFF_DIR)/$(2)$${pair#*:}) && \
	  cp $${pair%%:*} $(HANDOFF_DIR)/$(2)$${pair#*:} || exit 1; \
	done
endef

handoff_from = $(foreach pair,$(1),$(firstword $(subst :, ,$(pair))))
handoff_sources = $(foreach group,$(HANDOFF_LEVELS) timing,$(call handoff_from,$(HANDOFF_FILES_$(group))))
handoff_tables = $(foreach mode,$(HANDOFF_FLAT_MODES),$(foreach corner,$(HANDOFF_FLAT_CORNERS),$(BUILD)/flat/$(mode)/$(corner).tsv))
handoff_reports = $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/signoff/$(level)/report.json)

.PHONY: handoff pin-order handoff-manifest-bad

handoff:
	@test -n "$(strip $(RUN_NAME))" || { echo "handoff: give the run, for example RUN_NAME=\"runs 15\""; exit 1; }
	@test -n "$(strip $(HANDOFF_DIR))" || { echo "handoff: HANDOFF_DIR is empty"; exit 1; }
	$(call handoff_require,$(handoff_sources) $(handoff_tables) $(handoff_reports) $(BUILD)/build_commit.txt \
	  $(PIN_ORDER_DEFS) $(PIN_ORDER_DOC) $(BUDGET_TABLE_DOC),handoff)
	@echo "handoff: $(RUN_NAME) into $(HANDOFF_DIR)"

# Hold the layouts to their sign-off and the flat timing to sign-off's extraction
	$(HANDOFF_MANIFEST) signed
	$(HANDOFF_MANIFEST) flat

# Check the committed pin orders against the layouts
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) pin-order-check

	rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS) timing pin_order.rst budget_table.rst budget_table.diff \
	  ir_report.txt one_abstract.txt MANIFEST.txt SHA256SUMS)
	mkdir -p $(HANDOFF_DIR)
	cp $(PIN_ORDER_DOC) $(HANDOFF_DIR)/pin_order.rst

# Generate the budget table and check it against the committed one
# A table with failing rows is handed off with them; their misses are listed
# in signoff/pending.
	@python3 $(ROOT)/scripts/budget_table.py --flat $(BUILD)/flat --commit-file $(BUILD)/build_commit.txt \
	  --run "$(RUN_NAME)" --output $(HANDOFF_DIR)/budget_table.rst $(if $(BUDGET_TABLE_CONTROLS),--control-mode $(BUDGET_TABLE_CONTROLS)); \
	  status=$$?; \
	  if [ $$status -eq 3 ]; then echo "handoff: the budget table has failing rows, handed off as they are"; \
	  elif [ $$status -ne 0 ]; then echo "handoff: no budget table"; exit 1; fi
	@diff -u $(BUDGET_TABLE_DOC) $(HANDOFF_DIR)/budget_table.rst > $(HANDOFF_DIR)/budget_table.diff || { \
	  head -40 $(HANDOFF_DIR)/budget_table.diff; \
	  echo "handoff: $(BUDGET_TABLE_DOC) differs from the flat timing, see $(HANDOFF_DIR)/budget_table.diff; run make budget-table"; \
	  exit 1; }
	@rm -f $(HANDOFF_DIR)/budget_table.diff

# Write the IR and one-abstract reports
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) ir-report one-abstract RUN_NAME="$(RUN_NAME)"
	$(call handoff_require,$(call handoff_from,$(HANDOFF_FILES_reports)),handoff)
	$(call handoff_copy,$(HANDOFF_FILES_reports),)

# Copy each level's layout, views, netlist, parasitics and constraints
	$(call handoff_copy,$(HANDOFF_FILES_wbm_port),wbm_port/)
	$(call handoff_copy,$(HANDOFF_FILES_cedar_wbm),cedar_wbm/)

# Write one constraint file per mode for the routed level
# The budgets count from the mean arrival at the registers only once the
# clock tree is marked as built, and from the ideal edge otherwise.
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  echo "handoff: $(level)/$(level)_$(mode).sdc" && \
	  printf '# %s timing, %s mode\n\nset ::sdc_mode %s\nset ::clock_tree_built 1\nsource [file join [file dirname [info script]] %s_flow.sdc]\n' \
	    $(level) $(mode) $(mode) $(level) > $(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc && )) true

# Copy the flat timing of every mode and corner
	$(call handoff_copy,$(HANDOFF_FILES_timing),timing/)

# List every file with its origin, then the checksums, manifest included
	$(HANDOFF_MANIFEST) write --dir $(HANDOFF_DIR) --run "$(RUN_NAME)"
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS | sed 's|^\./||' | LC_ALL=C sort | xargs -d '\n' sha256sum > SHA256SUMS
	$(HANDOFF_MANIFEST) check --dir $(HANDOFF_DIR)
	@echo "handoff: $(RUN_NAME), $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR)"

# Write the pin orders into the documents
pin-order:
	$(call handoff_require,$(PIN_ORDER_DEFS),pin-order)
	$(call pin_order,$(PIN_ORDER_DOC))

# A hand-off with a file removed, or with a stray file, must fail the manifest check
HANDOFF_MANIFEST_BAD_DIR = $(BUILD)/handoff_manifest_bad
HANDOFF_MANIFEST_BAD = python3 $(ROOT)/scripts/handoff_manifest.py --build $(BUILD) --root $(ROOT) \
	--levels wbm_port --corners slow --modes func --flat-modes func --flat-corners slow
handoff-manifest-bad:
	rm -rf $(HANDOFF_MANIFEST_BAD_DIR)
	mkdir -p $(HANDOFF_MANIFEST_BAD_DIR)/handoff

# Fill a small hand-off with stand-in files, and require its manifest to pass
	@$(HANDOFF_MANIFEST_BAD) expected > $(HANDOFF_MANIFEST_BAD_DIR)/files.txt
	@cd $(HANDOFF_MANIFEST_BAD_DIR)/handoff && while read -r file; do \
	  mkdir -p $$(dirname $$file) && echo "stand-in for $$file" > $$file; \
	done < $(HANDOFF_MANIFEST_BAD_DIR)/files.txt
	$(HANDOFF_MANIFEST_BAD) write --dir $(HANDOFF_MANIFEST_BAD_DIR)/handoff --run "stand-in run"
	cd $(HANDOFF_MANIFEST_BAD_DIR)/handoff && find . -type f ! -name SHA256SUMS | sed 's|^\./||' | LC_ALL=C sort | xargs -d '\n' sha256sum > SHA256SUMS
	$(HANDOFF_MANIFEST_BAD) check --dir $(HANDOFF_MANIFEST_BAD_DIR)/handoff

# Remove one listed file
	rm $(HANDOFF_MANIFEST_BAD_DIR)/handoff/wbm_port/wbm_port.lef
	@if $(HANDOFF_MANIFEST_BAD) check --dir $(HANDOFF_MANIFEST_BAD_DIR)/handoff > $(HANDOFF_MANIFEST_BAD_DIR)/removed.log 2>&1; then \
	  cat $(HANDOFF_MANIFEST_BAD_DIR)/removed.log; echo "handoff-manifest-bad: the hand-off without a file passed"; exit 1; fi
	@grep "wbm_port/wbm_port.lef is missing" $(HANDOFF_MANIFEST_BAD_DIR)/removed.log || { \
	  cat $(HANDOFF_MANIFEST_BAD_DIR)/removed.log; echo "handoff-manifest-bad: no message for the missing file"; exit 1; }

# Put it back and add a stray file
	echo "stand-in for wbm_port/wbm_port.lef" > $(HANDOFF_MANIFEST_BAD_DIR)/handoff/wbm_port/wbm_port.lef
	echo stray > $(HANDOFF_MANIFEST_BAD_DIR)/handoff/wbm_port/wbm_port.def
	@if $(HANDOFF_MANIFEST_BAD) check --dir $(HANDOFF_MANIFEST_BAD_DIR)/handoff > $(HANDOFF_MANIFEST_BAD_DIR)/stray.log 2>&1; then \
	  cat $(HANDOFF_MANIFEST_BAD_DIR)/stray.log; echo "handoff-manifest-bad: the hand-off with a stray file passed"; exit 1; fi
	@grep "wbm_port/wbm_port.def is not in the manifest" $(HANDOFF_MANIFEST_BAD_DIR)/stray.log || { \
	  cat $(HANDOFF_MANIFEST_BAD_DIR)/stray.log; echo "handoff-manifest-bad: no message for the stray file"; exit 1; }
	@echo "handoff-manifest-bad: the missing and the stray file failed, as they must"

# Every check of the hand-off on its bad input
.PHONY: handoff-bad
handoff-bad: pin-order-bad budget-table-bad ir-report-bad one-abstract-bad handoff-manifest-bad
	@echo "handoff-bad: every hand-off check failed on its bad input, as it must"

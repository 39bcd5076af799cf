# Hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
PIN_ORDER_DOC := $(ROOT)/doc/pin_order.rst
PIN_ORDER_DEFS = $(PORT_FINAL)/6_final.def $(TOP_FINAL)/6_final.def

# Write the pin orders of both final layouts to a file
pin_order = python3 $(ROOT)/scripts/pin_order.py --partition $(PORT_FINAL)/6_final.def \
	--top $(TOP_FINAL)/6_final.def --output $(1)

# Files of each level, as source:name in the hand-off
# The kit's extraction rules hold one process corner, so one SPEF per level
# serves the slow, typical and fast timing views alike.
HANDOFF_FILES_wbm_port = \
	$(PORT_FINAL)/6_final.gds:wbm_port.gds \
	$(PORT_VIEWS)/wbm_port.lef:wbm_port.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(PORT_VIEWS)/wbm_port_$(corner).lib:wbm_port_$(corner).lib) \
	$(PORT_FINAL)/6_final.v:wbm_port.v \
	$(PORT_FINAL)/6_final.spef:wbm_port.spef \
	$(ROOT)/constraints/wbm_port_flow.sdc:wbm_port_flow.sdc
HANDOFF_FILES_cedar_wbm = \
	$(TOP_FINAL)/6_final.gds:cedar_wbm.gds \
	$(TOP_VIEWS)/cedar_wbm.lef:cedar_wbm.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/cedar_wbm_$(corner).lib:cedar_wbm_$(corner).lib) \
	$(TOP_FINAL)/6_final.v:cedar_wbm.v \
	$(TOP_FINAL)/6_final.spef:cedar_wbm.spef \
	$(ROOT)/constraints/cedar_wbm_flow.sdc:cedar_wbm_flow.sdc
HANDOFF_LEVELS := wbm_port cedar_wbm

# Fail on every missing file, naming each
define handoff_require
	@missing=0; \
	for file in $(1); do \
	  test -s $$file || { echo "$(2): missing $$file"; missing=1; }; \
	done; \
	test $$missing -eq 0
endef

handoff_sources = $(foreach level,$(HANDOFF_LEVELS),$(foreach pair,$(HANDOFF_FILES_$(level)),$(firstword $(subst :, ,$(pair)))))

.PHONY: handoff pin-order

handoff:
	$(call handoff_require,$(handoff_sources) $(PIN_ORDER_DEFS) $(PIN_ORDER_DOC),handoff)
	@echo "handoff: into $(HANDOFF_DIR)"
	rm -rf $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_LEVELS) pin_order.rst pin_order.diff SHA256SUMS)
	mkdir -p $(HANDOFF_DIR)

# Check the committed pin orders against the layouts
	$(call pin_order,$(HANDOFF_DIR)/pin_order.rst)
	@diff -u $(PIN_ORDER_DOC) $(HANDOFF_DIR)/pin_order.rst > $(HANDOFF_DIR)/pin_order.diff || { \
	  head -40 $(HANDOFF_DIR)/pin_order.diff; \
	  echo "handoff: $(PIN_ORDER_DOC) differs from the layouts, see $(HANDOFF_DIR)/pin_order.diff; run make pin-order"; \
	  exit 1; }
	@rm -f $(HANDOFF_DIR)/pin_order.diff

# Copy each level's layout, views, netlist, parasitics and constraints
	@$(foreach level,$(HANDOFF_LEVELS), \
	  mkdir -p $(HANDOFF_DIR)/$(level) && \
	  for pair in $(HANDOFF_FILES_$(level)); do \
	    echo "handoff: $(level)/$${pair#*:}"; \
	    cp $${pair%%:*} $(HANDOFF_DIR)/$(level)/$${pair#*:} || exit 1; \
	  done && ) true

# Write one constraint file per mode for the routed level
# The budgets count from the mean arrival at the registers only once the
# clock tree is marked as built, and from the ideal edge otherwise.
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	  echo "handoff: $(level)/$(level)_$(mode).sdc" && \
	  printf '# %s timing, %s mode\n\nset ::sdc_mode %s\nset ::clock_tree_built 1\nsource [file join [file dirname [info script]] %s_flow.sdc]\n' \
	    $(level) $(mode) $(mode) $(level) > $(HANDOFF_DIR)/$(level)/$(level)_$(mode).sdc && )) true

# List the files with their checksums
	cd $(HANDOFF_DIR) && sha256sum $(HANDOFF_LEVELS:%=%/*) pin_order.rst > SHA256SUMS
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/SHA256SUMS) files in $(HANDOFF_DIR)"

# Write the pin orders into the documents
pin-order:
	$(call handoff_require,$(PIN_ORDER_DEFS),pin-order)
	$(call pin_order,$(PIN_ORDER_DOC))

# Sign-off of every level

SIGNOFF_EXE ?= signoff
SIGNOFF_CORES ?= 8

# Give SIGNOFF_FLAGS=--record to write a passing run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs

.PHONY: signoff signoff-build signoff-wbm_port signoff-cedar_wbm signoff-scripts

# Rebuild both levels from the RTL to GDS, the partition first
# The build folder records the commit that the layouts come from.
# The top runs in a make of its own: the partition's routed views must exist
# when its makefile is read, or the top is placed on the placed abstract.
signoff-build:
	@mkdir -p $(BUILD)
	@{ git -C $(ROOT) rev-parse HEAD | tr -d '\n'; git -C $(ROOT) diff --quiet HEAD || printf -- '-dirty'; echo; } > $(BUILD)/build_commit.txt
	@echo "signoff-build: layouts of commit $$(cat $(BUILD)/build_commit.txt)"
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth-wbm_port place-wbm_port layout-wbm_port
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) synth-cedar_wbm \
	  place-cedar_wbm layout-cedar_wbm

# Run the whole sign-off of one level
# The command empties its own folder, so its log is kept beside it.
define signoff_level
.PHONY: signoff-$(1)
signoff-$(1):
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff-$(1): log in $(SIGNOFF_LOGS)/$(1).log"
	@set -o pipefail; $(SIGNOFF_EXE) run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(SIGNOFF_LOGS)/$(1).log | grep --line-buffered -E '^(SIGNOFF|FAIL|ERROR)' ; \
	  status=$$$$?; grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/$(1).log && exit 0; \
	  echo "signoff-$(1): no SIGNOFF PASS (exit $$$$status)"; exit 1
endef
$(foreach level,wbm_port cedar_wbm,$(eval $(call signoff_level,$(level))))

# The project's own scripts on the signed layouts
SIGNOFF_SCRIPTS := flat-modes flat-summary-bad scan-shift-wbm_port scan-shift-cedar_wbm xcheck \
	spare-table spare-table-bad metal-eco-bad metal-eco-wbm_port spare-change-bad \
	mask-diff mask-diff-bad
signoff-scripts:
	@failed=""; \
	for step in $(SIGNOFF_SCRIPTS); do \
	  echo "signoff-scripts: $$step"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: failed:$$failed"; exit 1; fi; \
	echo "signoff-scripts: all passed"

# Rehearse the metal-only change on the routed partition and sign it off
.PHONY: signoff-metal-eco
signoff-metal-eco:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) metal-eco-wbm_port
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff-metal-eco: log in $(SIGNOFF_LOGS)/wbm_port_metal_eco.log"
	@set -o pipefail; $(SIGNOFF_EXE) run signoff/wbm_port_metal_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) 2>&1 \
	  | tee $(SIGNOFF_LOGS)/wbm_port_metal_eco.log | grep --line-buffered -E '^(SIGNOFF|FAIL|ERROR)' ; \
	  status=$$?; grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/wbm_port_metal_eco.log && exit 0; \
	  echo "signoff-metal-eco: no SIGNOFF PASS (exit $$status)"; exit 1

# Build, sign off each level and run the scripts, then list every step that failed
signoff:
	@failed=""; \
	for step in signoff-build signoff-wbm_port signoff-cedar_wbm signoff-scripts; do \
	  echo "signoff: $$step"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step || failed="$$failed $$step"; \
	  if [ "$$step" = signoff-build ] && [ -n "$$failed" ]; then break; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"

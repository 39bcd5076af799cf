# Layouts against release 1.2's

# The top's base layers and the whole partition must stay release 1.2's
RELEASED_DIGESTS := $(ROOT)/runs/release_1_2_layouts.sha256
layout_digest = python3 $(ROOT)/scripts/layout_digest.py --check $(RELEASED_DIGESTS) \
	--place wbm_port=$(PORT_FINAL) --place wbm_port_views=$(PORT_VIEWS)

.PHONY: base-check base-check-bad

# Compare the base top and the partition with release 1.2's
base-check:
	@mkdir -p $(BUILD)/checks
	@set -o pipefail; $(layout_digest) --place cedar_wbm=$(TOP_BASE_FINAL) | tee $(BUILD)/checks/base_check.txt

# The comparison must fail on the changed top in place of the base
base-check-bad:
	@mkdir -p $(BUILD)/checks
	@$(layout_digest) --place cedar_wbm=$(TOP_FINAL) > $(BUILD)/checks/base_check_bad.txt; status=$$?; \
	  grep "^FAIL\|^layout digest" $(BUILD)/checks/base_check_bad.txt; \
	  if [ $$status -eq 0 ]; then echo "base-check-bad: the changed top passed as release 1.2's"; exit 1; fi
	@for file in 6_final.def 6_final.v 6_final.gds; do \
	  grep -q "^FAIL cedar_wbm/$$file: .* differs" $(BUILD)/checks/base_check_bad.txt || \
	    { echo "base-check-bad: the changed top's $$file was not found to differ"; exit 1; }; \
	done
	@echo "base-check-bad: the changed top differs from release 1.2's, as it must"

# Masks that the top's metal-only change may touch: the metal and via layers
# Metal1 is allowed too, though the stage routes from Metal2 up.
MASK_NAMES := Activ=1/0 GatPoly=5/0 Cont=6/0 Metal1=8/0 Via1=19/0 Metal2=10/0 Via2=29/0 Metal3=30/0 \
	Via3=49/0 Metal4=50/0 Via4=66/0 Metal5=67/0 TopVia1=125/0 TopMetal1=126/0 TopVia2=133/0 TopMetal2=134/0
MASK_METAL := 8/0 19/0 10/0 29/0 30/0 49/0 50/0 66/0 67/0 125/0 126/0 133/0 134/0
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
mask_diff = $(MASK_PYTHON) $(ROOT)/scripts/mask_diff.py --cell cedar_wbm --names "$(MASK_NAMES)" --allowed "$(MASK_METAL)"

.PHONY: mask-diff mask-diff-bad

# List the layers on which the released top differs from its base
mask-diff:
	@mkdir -p $(BUILD)/checks
	@set -o pipefail; $(mask_diff) $(TOP_BASE_FINAL)/6_final.gds $(TOP_FINAL)/6_final.gds | tee $(BUILD)/checks/mask_diff.txt

# The comparison must fail where nothing changed
mask-diff-bad:
	@mkdir -p $(BUILD)/checks
	@$(mask_diff) $(TOP_BASE_FINAL)/6_final.gds $(TOP_BASE_FINAL)/6_final.gds > $(BUILD)/checks/mask_diff_bad.txt; \
	  status=$$?; grep "FAIL" $(BUILD)/checks/mask_diff_bad.txt; \
	  if [ $$status -eq 0 ]; then echo "mask-diff-bad: the base top compared with itself passed"; exit 1; fi
	@echo "mask-diff-bad: the base top compared with itself failed, as it must"

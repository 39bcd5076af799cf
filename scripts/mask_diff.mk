# Masks that a metal-only change touches

# The partition's rehearsal may change the metal and via layers and their
# fill alone. Metal1 is allowed too, though the stage routes from Metal2 up.
MASK_NAMES := Activ=1/0 GatPoly=5/0 Cont=6/0 Metal1=8/0 Via1=19/0 Metal2=10/0 Via2=29/0 Metal3=30/0 \
	Via3=49/0 Metal4=50/0 Via4=66/0 Metal5=67/0 TopVia1=125/0 TopMetal1=126/0 TopVia2=133/0 TopMetal2=134/0 \
	Activ.fill=1/22 GatPoly.fill=5/22 Metal1.fill=8/22 Metal2.fill=10/22 Metal3.fill=30/22 Metal4.fill=50/22 \
	Metal5.fill=67/22 TopMetal1.fill=126/22 TopMetal2.fill=134/22
MASK_METAL := 8/0 19/0 10/0 29/0 30/0 49/0 50/0 66/0 67/0 125/0 126/0 133/0 134/0 \
	8/22 10/22 30/22 50/22 67/22 126/22 134/22
MASK_PYTHON ?= $(or $(PYTHON_EXE),python3)
mask_diff = $(MASK_PYTHON) $(ROOT)/scripts/mask_diff.py --cell wbm_port --names "$(MASK_NAMES)" --allowed "$(MASK_METAL)"
MASK_CHANGED := $(PORT_FLOW)/$(METAL_ECO_VARIANT)/6_final.gds

.PHONY: mask-diff mask-diff-bad

# List the layers on which the rehearsal differs from the partition
mask-diff:
	@mkdir -p $(BUILD)/checks
	@set -o pipefail; $(mask_diff) $(PORT_FINAL)/6_final.gds $(MASK_CHANGED) | tee $(BUILD)/checks/mask_diff.txt

# The comparison must fail where nothing changed
mask-diff-bad:
	@mkdir -p $(BUILD)/checks
	@$(mask_diff) $(PORT_FINAL)/6_final.gds $(PORT_FINAL)/6_final.gds > $(BUILD)/checks/mask_diff_bad.txt; \
	  status=$$?; grep "FAIL" $(BUILD)/checks/mask_diff_bad.txt; \
	  if [ $$status -eq 0 ]; then echo "mask-diff-bad: the partition compared with itself passed"; exit 1; fi
	@echo "mask-diff-bad: the partition compared with itself failed, as it must"

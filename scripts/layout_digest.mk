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

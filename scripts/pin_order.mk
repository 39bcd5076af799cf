# Pin orders against the layouts

PIN_ORDER_PARTITION_DEF ?= $(BUILD)/flow/wbm_port/final/6_final.def
PIN_ORDER_TOP_DEF ?= $(BUILD)/flow/cedar_wbm/final/6_final.def
PIN_ORDER_COMMITTED := $(ROOT)/doc/pin_order.rst
PIN_ORDER_CHECK_DIR ?= $(BUILD)/checks/pin_order
PIN_ORDER_BAD_DIR ?= $(BUILD)/checks/pin_order_bad

.PHONY: pin-order-check pin-order-bad

# Write the pin orders into a folder and compare them with the committed file:
# partition DEF, top DEF, folder
define pin_order_check
	for def in $(1) $(2) $(PIN_ORDER_COMMITTED); do \
	  test -s $$def || { echo "pin-order-check: FAIL missing $$def"; exit 1; }; \
	done; \
	rm -rf $(3); \
	mkdir -p $(3); \
	echo "pin-order-check: from $(1) and $(2)"; \
	python3 $(ROOT)/scripts/pin_order.py --partition $(1) --top $(2) --output $(3)/pin_order.rst || { \
	  echo "pin-order-check: FAIL the pin orders cannot be written from the layouts"; exit 1; }; \
	diff -u $(PIN_ORDER_COMMITTED) $(3)/pin_order.rst > $(3)/pin_order.diff || { \
	  head -40 $(3)/pin_order.diff; \
	  echo "pin-order-check: FAIL $(PIN_ORDER_COMMITTED) differs from the layouts in" \
	    "$$(grep -c '^[-+][^-+]' $(3)/pin_order.diff) lines, see $(3)/pin_order.diff"; \
	  exit 1; }; \
	echo "pin-order-check: PASS $(PIN_ORDER_COMMITTED) matches the layouts"
endef

pin-order-check:
	@$(call pin_order_check,$(PIN_ORDER_PARTITION_DEF),$(PIN_ORDER_TOP_DEF),$(PIN_ORDER_CHECK_DIR))

# Swap the places of two pins on one layer in a copy of a DEF: pins, input, output
define pin_order_swap
	awk -v first=$(word 1,$(1)) -v second=$(word 2,$(1)) ' \
	  FNR == 1 { pass++ } \
	  /^PINS / { inside = 1 } \
	  /^END PINS/ { inside = 0 } \
	  inside && $$1 == "-" { name = $$2 } \
	  pass == 1 && inside && $$1 == "+" && $$2 == "LAYER" { layer[name] = $$3 } \
	  inside && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") && (name == first || name == second) { \
	    if (pass == 1) place[name] = $$0; \
	    else $$0 = place[name == first ? second : first] } \
	  pass == 2 { print } \
	  END { if (!(first in place) || !(second in place) || layer[first] != layer[second]) { \
	    print "no placed pins " first " and " second " on one layer" > "/dev/stderr"; exit 1 } }' \
	  $(2) $(2) > $(3)
endef

# Count what a bad case must print: log, then one pattern a line
define pin_order_expect
	passed=0; failed=0; \
	for line in $(2); do \
	  if grep -q -E "$$line" $(1); then \
	    echo "pin-order-bad: found $$line"; passed=$$((passed + 1)); \
	  else \
	    echo "pin-order-bad: FAIL missing $$line"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "pin-order-bad: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# The check must fail on a partition whose scan_en and reg_valid have changed
# places. Both stay internal on Metal3, so the order breaks and no pin rule.
PIN_ORDER_SWAP_ORDER := scan_en reg_valid
# The generator must refuse a partition whose mac_rx_valid and mac_rx_eof have
# changed places, because their die pins are then no longer level with them.
PIN_ORDER_SWAP_LEVEL := mac_rx_valid mac_rx_eof

pin-order-bad:
	@test -s $(PIN_ORDER_PARTITION_DEF) || { echo "pin-order-bad: FAIL missing $(PIN_ORDER_PARTITION_DEF)"; exit 1; }
	@rm -rf $(PIN_ORDER_BAD_DIR)
	@mkdir -p $(PIN_ORDER_BAD_DIR)/order/flow/wbm_port/final $(PIN_ORDER_BAD_DIR)/level/flow/wbm_port/final

# Check a partition with two internal east pins swapped
	@echo "pin-order-bad: swapping $(PIN_ORDER_SWAP_ORDER) in a copy of $(PIN_ORDER_PARTITION_DEF)"
	@$(call pin_order_swap,$(PIN_ORDER_SWAP_ORDER),$(PIN_ORDER_PARTITION_DEF),$(PIN_ORDER_BAD_DIR)/order/flow/wbm_port/final/6_final.def)
	@( $(call pin_order_check,$(PIN_ORDER_BAD_DIR)/order/flow/wbm_port/final/6_final.def,$(PIN_ORDER_TOP_DEF),$(PIN_ORDER_BAD_DIR)/order/check) ) \
	  > $(PIN_ORDER_BAD_DIR)/order.log 2>&1; \
	  echo "exit $$?" >> $(PIN_ORDER_BAD_DIR)/order.log; cat $(PIN_ORDER_BAD_DIR)/order.log
	@$(call pin_order_expect,$(PIN_ORDER_BAD_DIR)/order.log,'^pin_order: wrote ' \
	  '^[-+] +- ``scan_en``$$' '^[-+] +- ``reg_valid``$$' \
	  '^pin-order-check: FAIL .*pin_order.rst differs from the layouts in [0-9]+ lines' '^exit [1-9]')

# Check a partition with two MAC pins swapped
	@echo "pin-order-bad: swapping $(PIN_ORDER_SWAP_LEVEL) in a copy of $(PIN_ORDER_PARTITION_DEF)"
	@$(call pin_order_swap,$(PIN_ORDER_SWAP_LEVEL),$(PIN_ORDER_PARTITION_DEF),$(PIN_ORDER_BAD_DIR)/level/flow/wbm_port/final/6_final.def)
	@( $(call pin_order_check,$(PIN_ORDER_BAD_DIR)/level/flow/wbm_port/final/6_final.def,$(PIN_ORDER_TOP_DEF),$(PIN_ORDER_BAD_DIR)/level/check) ) \
	  > $(PIN_ORDER_BAD_DIR)/level.log 2>&1; \
	  echo "exit $$?" >> $(PIN_ORDER_BAD_DIR)/level.log; cat $(PIN_ORDER_BAD_DIR)/level.log
	@$(call pin_order_expect,$(PIN_ORDER_BAD_DIR)/level.log, \
	  '^pin_order: FAIL die pin mac0_rx_valid at y = [0-9.]+ um is not level with its partition pin mac_rx_valid' \
	  '^pin-order-check: FAIL the pin orders cannot be written from the layouts' '^exit [1-9]')
	@rm -rf $(PIN_ORDER_BAD_DIR)/order/flow $(PIN_ORDER_BAD_DIR)/level/flow
	@echo "pin-order-bad: PASS the check fails on both swapped partitions"

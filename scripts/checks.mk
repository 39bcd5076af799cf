# Scan shift and four-state checks

CHECKS_DIR := $(BUILD)/checks
CHECK_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

.PHONY: checks scan-shift scan-shift-bad xcheck xcheck-bad
checks: scan-shift scan-shift-bad xcheck xcheck-bad

# Netlists and chain clocks of each level, chain 0 first
SCAN_LEVELS ?= wbm_port cedar_wbm
SCAN_NETLISTS_wbm_port ?= $(BUILD)/flow/wbm_port/wbm_port_placed.v
SCAN_CHAINS_wbm_port := core_clk core_clk core_clk core_clk rx_clk
SCAN_NETLISTS_cedar_wbm ?= $(BUILD)/flow/cedar_wbm/final/6_final.v \
	$(BUILD)/flow/wbm_port/final/6_final.v
SCAN_CHAINS_cedar_wbm := core_clk core_clk core_clk core_clk rx0_clk rx1_clk rx2_clk rx3_clk ring_clk

# Shift through every chain of a level: level, folder, netlists
scan_shift_run = SCAN_NETLISTS="$(3)" SCAN_CLOCKS="$(CLOCKS_$(1))" \
	SCAN_CHAIN_CLOCKS="$(SCAN_CHAINS_$(1))" SCAN_LIBS="$(CELL_LIB_SLOW) $(SRAM_LIBS_SLOW)" \
	SCAN_MODELS="$(CHECK_MODELS)" SCAN_PNR="$(PNR_BATCH)" SCAN_SPARE_PREFIX="$(SPARE_PREFIX)" \
	SCAN_SIM="$(call sim_check,scan_shift_tb,$(2)/files.f,$(2))" \
	scripts/scan_shift.sh $(1) $(2)

define scan_rule
.PHONY: scan-shift-$(1)
scan-shift-$(1):
	@$$(call scan_shift_run,$(1),$(CHECKS_DIR)/scan_shift/$(1),$(SCAN_NETLISTS_$(1)))
endef
$(foreach level,wbm_port cedar_wbm,$(eval $(call scan_rule,$(level))))

scan-shift: $(addprefix scan-shift-,$(SCAN_LEVELS))

# Count what a bad case must print: log, then one pattern a line
define expect_lines
	passed=0; failed=0; \
	for line in $(2); do \
	  if grep -q -E "$$line" $(1); then \
	    echo "found $$line"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL missing $$line"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# The scan check must fail on a partition whose chain 1 is cut at its input
SCAN_BAD_DIR := $(CHECKS_DIR)/scan_shift_bad
scan-shift-bad:
	@mkdir -p $(SCAN_BAD_DIR)
	@echo "scan-shift-bad: cutting chain 1 of $(SCAN_NETLISTS_wbm_port)"
	@test "$$(grep -c -F '.SCD(scan_in[1])' $(SCAN_NETLISTS_wbm_port))" = 1 || \
	  { echo "scan-shift-bad: FAIL chain 1 has no single first flop in $(SCAN_NETLISTS_wbm_port)"; exit 1; }
	@sed "s/\.SCD(scan_in\[1\])/.SCD(1'b0)/" $(SCAN_NETLISTS_wbm_port) > $(SCAN_BAD_DIR)/wbm_port_cut.v
	@$(call scan_shift_run,wbm_port,$(SCAN_BAD_DIR),$(SCAN_BAD_DIR)/wbm_port_cut.v) \
	  | tee $(SCAN_BAD_DIR)/check.log; true
	@$(call expect_lines,$(SCAN_BAD_DIR)/check.log,'^PASS chain 0:' '^FAIL chain 1:' \
	  '^FAIL core_clk:' '^PASS rx_clk:' '^[0-9]+ passed. [1-9][0-9]* failed$$')

# No control output of the top is unknown after its resets
XCHECK_RTL = $(call rtl_files,cedar_wbm)
xcheck:
	@XCHECK_FILES="$(CHECK_MODELS) $(XCHECK_RTL)" \
	  XCHECK_SIM="$(call sim_check,xcheck_tb,$(CHECKS_DIR)/xcheck/files.f,)" \
	  scripts/xcheck.sh $(CHECKS_DIR)/xcheck

# The four-state check must fail on a skid buffer whose valid is not reset
XCHECK_BAD_DIR := $(CHECKS_DIR)/xcheck_bad
xcheck-bad:
	@mkdir -p $(XCHECK_BAD_DIR)
	@echo "xcheck-bad: dropping the reset of out_valid in a copy of rtl/wbm_skid_buffer.sv"
	@test "$$(grep -c "out_valid <= 1'b0;" rtl/wbm_skid_buffer.sv)" = 1 || \
	  { echo "xcheck-bad: FAIL rtl/wbm_skid_buffer.sv has no single reset of out_valid"; exit 1; }
	@sed "/out_valid <= 1'b0;/d" rtl/wbm_skid_buffer.sv > $(XCHECK_BAD_DIR)/wbm_skid_buffer.sv
	@XCHECK_FILES="$(CHECK_MODELS) $(patsubst rtl/wbm_skid_buffer.sv,$(XCHECK_BAD_DIR)/wbm_skid_buffer.sv,$(XCHECK_RTL))" \
	  XCHECK_SIM="$(call sim_check,xcheck_tb,$(XCHECK_BAD_DIR)/files.f,)" \
	  scripts/xcheck.sh $(XCHECK_BAD_DIR) | tee $(XCHECK_BAD_DIR)/check.log; true
	@$(call expect_lines,$(XCHECK_BAD_DIR)/check.log,'^FAIL every reset: mac0_xrdy_valid unknown' \
	  '^FAIL every reset: mac3_xrdy_valid unknown' '^[0-9]+ passed. [1-9][0-9]* failed$$')

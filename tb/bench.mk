# Testbench: build once, run every entry of the run list

SIM_VERILATOR ?= verilator
SIM_THREADS ?= 4
SIM_DIR := $(BUILD)/sim
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

BENCH_TOP := cedar_wbm_tb
BENCH_RTL ?= rtl/wbm_pkg.sv $(filter-out rtl/wbm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS := \
	$(SRAM_MODELS)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CELL_MODELS)/sg13g2_udp.v \
	$(CELL_MODELS)/sg13g2_stdcell.v
BENCH_FILES := tb/wbm_tb_pkg.sv tb/wbm_mac_driver.sv tb/cedar_wbm_tb.sv
BENCH_INCS := $(wildcard tb/*.svh)

# one run per line: the plusargs, as the sign-off configuration lists them
BENCH_RUNS := \
	+test=workload+seed=1 \
	+test=align+seed=2 \
	+test=backpressure+seed=3 \
	+test=pages+seed=4 \
	+test=errors+seed=5 \
	+test=abort_xrdy+seed=12 \
	+test=intake_stall+seed=13 \
	+test=reset_core+seed=6 \
	+test=reset_rx+seed=7 \
	+test=reset_mid+seed=9 \
	+test=registers+seed=8 \
	+test=quota+seed=11
# runs too long for the main list, which the sign-off configurations name as an extra bench
BENCH_EXTRA_RUNS := +test=far_burst+seed=10
BENCH_PERIOD := +period_ns=9.524

VERILATOR_BENCH_FLAGS := --binary --timing -j $(SIM_THREADS) --top-module $(BENCH_TOP) \
	-Itb -DFUNCTIONAL --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-TIMESCALEMOD -Wno-MULTIDRIVEN -Wno-SPECIFYIGN -Wno-INITIALDLY \
	--Mdir $(SIM_DIR)/obj -o $(BENCH_TOP)

.PHONY: sim sim-build sim-one bench-files

sim-build: $(SIM_DIR)/obj/$(BENCH_TOP)

$(SIM_DIR)/obj/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCS)
	@mkdir -p $(SIM_DIR)
	$(SIM_VERILATOR) $(VERILATOR_BENCH_FLAGS) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
		> $(SIM_DIR)/build.log 2>&1 || (tail -40 $(SIM_DIR)/build.log; exit 1)

# A run passes when its last line before the simulator's closing report is BENCH PASS and
# nothing failed on the way.
define bench_run
	name=$$(echo "$(1)" | sed 's/^+//; s/+/,/g'); \
	log=$(SIM_DIR)/$$name.log; \
	start=$$(date +%s.%N); \
	$(SIM_DIR)/obj/$(BENCH_TOP) $$(echo "$(1)" | sed 's/+/ +/g') $(BENCH_PERIOD) > $$log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	verdict=$$(awk '/^- (.*: Verilog \$$finish|S i m u l a t i o n)/ {exit} \
	    NF && !/^FIGURE / {last = $$0} END {print last}' $$log); \
	if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] \
	    && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' $$log; then \
	  printf "PASS %-34s %6.1f s\n" $$name $$seconds; \
	else \
	  printf "FAIL %-34s %6.1f s  (%s)\n" $$name $$seconds $$log; \
	  grep -m 5 -E 'MISMATCH|BENCH FAIL|%Error|watchdog' $$log; \
	  false; \
	fi
endef

sim: sim-build
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS) $(BENCH_EXTRA_RUNS); do \
	  if ( $(call bench_run,$$run) ); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

sim-one: sim-build
	@$(call bench_run,$(TEST))

# File list of the bench for other simulators, with the defines and include path first
bench-files: $(SIM_DIR)/bench.f

$(SIM_DIR)/bench.f: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCS)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' -DFUNCTIONAL -Itb '--timescale 1ns/1ps' $(BENCH_MODELS) $(BENCH_RTL) \
		$(BENCH_FILES) > $@

# Reset-window check: the bench with register probes bound into the RTL, so that a reset
# asserted next to a clock edge can leave a flop at its old value. The sign-off bench reaches
# no further than the ports, so this run stands outside its run list, and it runs in four
# states.
WINDOW_DIR := $(BUILD)/window
WINDOW_RUN := +test=reset_window +seed=14
WINDOW_FAULTS := pointer_pairs count_reset_jump

# Build and run the check on an RTL folder: folder, RTL files
define window_check
	@mkdir -p $(1)
	@printf '%s\n' -DWINDOW_CHECK -DFUNCTIONAL -Ichecks -Itb '--timescale 1ns/1ps' $(BENCH_MODELS) $(2) \
		$(BENCH_FILES) > $(1)/files.f
	@echo "reset-window: simulating $(WINDOW_RUN) from $(1)/files.f, log in $(1)/run.log"
	@$(call sim_check,$(BENCH_TOP),$(1)/files.f,) $(WINDOW_RUN) $(BENCH_PERIOD) > $(1)/run.log 2>&1; \
	code=$$?; \
	if [ $$code -eq 0 ] && grep -q '^BENCH PASS' $(1)/run.log \
	    && ! grep -q -E 'BENCH FAIL|MISMATCH|Assertion failed' $(1)/run.log; then \
	  echo "PASS reset_window in $(1)"; grep -E 'reset window:' $(1)/run.log; \
	else \
	  echo "FAIL reset_window in $(1) (exit $$code, $(1)/run.log)"; \
	  grep -m 5 -E 'MISMATCH|BENCH FAIL|rror|watchdog' $(1)/run.log; \
	  false; \
	fi
endef

.PHONY: reset-window reset-window-bad reset-window-one
reset-window:
	$(call window_check,$(WINDOW_DIR)/rtl,$(BENCH_RTL))

# The check must fail on each mended fault put back: pointer pairs split by a reset, and a
# drop count cleared at the reset
reset-window-bad:
	@failed=0; \
	for fault in $(WINDOW_FAULTS); do \
	  dir=$(WINDOW_DIR)/bad_$$fault; rm -rf $$dir; mkdir -p $$dir; cp -r rtl $$dir/; \
	  ( cd $$dir && patch -p1 -s < $(ROOT)/tests/cases/$$fault.patch ) || \
	    { echo "reset-window-bad: FAIL tests/cases/$$fault.patch does not apply"; exit 1; }; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-window-one \
	      WINDOW_ONE=$$dir > $$dir/check.log 2>&1; then \
	    echo "FAIL $$fault: the reset-window check passed on it"; failed=$$((failed + 1)); \
	  elif grep -q '^FAIL reset_window' $$dir/check.log && grep -q MISMATCH $$dir/check.log; then \
	    echo "PASS $$fault: the check fails on it"; grep -m 2 MISMATCH $$dir/check.log; \
	  else \
	    echo "FAIL $$fault: the check did not run ($$dir/check.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$(( $(words $(WINDOW_FAULTS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

reset-window-one:
	$(call window_check,$(WINDOW_ONE),$(addprefix $(WINDOW_ONE)/,$(BENCH_RTL)))

# Flush mutant proofs

# The sign-off's mutants 111, 98 and 107 change the write path's restart
# pointer. Each proof is a task of scripts/flush_miter.sby, which sby runs on
# copies that scripts/flush_miter.py gathers, with the mutants made from the
# original RTL there.
FLUSH_DIR := $(BUILD)/proofs/flush
FLUSH_THREADS := 4
FLUSH_WALL_S := 1200
FLUSH_PROOFS := landing landing_cover port111 pair98
FLUSH_DIFFERENCES := tied stuck port98 exact111 landing_free

.PHONY: prove-flush-mutants prove-flush-mutants-bad show-flush-mutant-107 flush-sources

flush-sources:
	@rm -rf $(FLUSH_DIR)/src
	@python3 scripts/flush_miter.py --wall $(FLUSH_WALL_S) $(FLUSH_DIR)/src

# Run sby tasks: tasks, log name
define flush_run
	echo "flush proofs: sby $(1), $(FLUSH_THREADS) at a time, $(FLUSH_WALL_S) s each"; \
	cd $(FLUSH_DIR)/src && timeout $$(( $(FLUSH_WALL_S) * 2 + 60 )) \
	  sby -f -j $(FLUSH_THREADS) --prefix $(FLUSH_DIR)/flush_miter flush_miter.sby $(1) \
	  > $(FLUSH_DIR)/$(2).log 2>&1; \
	cd $(ROOT)
endef

# Check each task's verdict: tasks, PASS or FAIL
define flush_verdicts
	failed=0; \
	for task in $(1); do \
	  status=$$(cat $(FLUSH_DIR)/flush_miter_$$task/status 2>/dev/null || echo "NONE - -"); \
	  set -- $$status; \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' \
	    $(FLUSH_DIR)/flush_miter_$$task/logfile.txt 2>/dev/null | tail -1); \
	  trace=""; \
	  if [ -f $(FLUSH_DIR)/flush_miter_$$task/engine_0/trace.vcd ]; then \
	    trace=", trace flush_miter_$$task/engine_0/trace.vcd"; \
	  fi; \
	  echo "flush proofs: $$task: $$1 after $${seconds:-?} s$$trace"; \
	  if [ "$$1" != "$(2)" ]; then failed=1; fi; \
	done; \
	[ $$failed = 0 ]
endef

prove-flush-mutants: flush-sources
	@$(call flush_run,$(FLUSH_PROOFS),proofs)
	@$(call flush_verdicts,$(FLUSH_PROOFS),PASS) \
	  || { echo "prove-flush-mutants: a proof did not finish with PASS, see $(FLUSH_DIR)/proofs.log"; exit 1; }
	@grep -h -E "Proved output|Reached cover" $(FLUSH_DIR)/proofs.log \
	  | sed -E 's/^SBY [0-9:]+ \[[^]]*flush_miter_([a-z0-9_]+)\] engine_0: (## +[0-9:]+ +)?/flush proofs: \1: /'
	@echo "prove-flush-mutants: mutants 111 and 98 proved equivalent"

# Changes that alter the ports must be reported as differences
prove-flush-mutants-bad: flush-sources
	@$(call flush_run,$(FLUSH_DIFFERENCES),differences)
	@$(call flush_verdicts,$(FLUSH_DIFFERENCES),FAIL) \
	  || { echo "prove-flush-mutants-bad: a changed design was not reported, see $(FLUSH_DIR)/differences.log"; exit 1; }
	@echo "prove-flush-mutants-bad: every change reported as a difference"

# Mutant 107 differs on bw_data while bw_valid is low
FLUSH_REPLAY_FLAGS := --binary --timing -j $(FLUSH_THREADS) --top-module flush_miter_replay -DFUNCTIONAL \
	--timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
	-Wno-SPECIFYIGN -Wno-INITIALDLY
FLUSH_REPLAY_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
FLUSH_REPLAY_RTL := wbm_pkg.sv wbm_landing.sv wbm_landing_mutant.sv wbm_rx_side.sv wbm_slot_crossing.sv \
	wbm_translate.sv wbm_write_path.sv wbm_write_path_mutant.sv wbm_byte_aligner.sv wbm_count_crossing.sv \
	wbm_sync.sv wbm_clock_gate.sv wbm_frame_store.sv wbm_sram_2p_1024x32.sv wbm_reset_sync.sv \
	flush_miter_replay.sv

show-flush-mutant-107: flush-sources
	@$(call flush_run,pair107,mutant_107)
	@$(call flush_verdicts,pair107,FAIL) \
	  || { echo "show-flush-mutant-107: no difference reported, see $(FLUSH_DIR)/mutant_107.log"; exit 1; }
	@echo "show-flush-mutant-107: replaying beside the original at 105 and 106.25 MHz"
	@cd $(FLUSH_DIR)/src && $(SIM_VERILATOR) $(FLUSH_REPLAY_FLAGS) --Mdir $(FLUSH_DIR)/replay \
	  $(FLUSH_REPLAY_MODELS) $(FLUSH_REPLAY_RTL) > $(FLUSH_DIR)/replay_build.log 2>&1 \
	  || { tail -20 $(FLUSH_DIR)/replay_build.log; exit 1; }
	@$(FLUSH_DIR)/replay/Vflush_miter_replay | tee $(FLUSH_DIR)/replay.log | grep -E "^(replay|REPLAY)"
	@grep -q -E "^REPLAY [1-9][0-9]* beats taken, [1-9][0-9]* idle cycles differ, 0 cycles with a beat differ" \
	  $(FLUSH_DIR)/replay.log \
	  || { echo "show-flush-mutant-107: the replay did not show the idle difference"; exit 1; }
	@echo "show-flush-mutant-107: mutant 107 is not equivalent: bw_data differs while bw_valid is low"

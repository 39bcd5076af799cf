# Quota answer proofs of the port partition

# Inside the top no partition sees a write quota over 8, so its own answer to
# quota 0 and 9 to 15 is proved on its pins with sby. The landing pipeline and
# the two macros of the command path are cut out, their outputs left free.
QUOTA_DIR := $(BUILD)/proofs/quota
QUOTA_THREADS := 4
QUOTA_WALL_S := 600
QUOTA_PROOFS := answer answer_cover rejects rejects_cover
QUOTA_BAD_PROOFS := answer answer_pins
QUOTA_BAD_PATCH := tests/cases/quota_proof/no_reject.patch
QUOTA_RTL := wbm_pkg.sv wbm_port.sv wbm_reset_sync.sv wbm_command_intake.sv wbm_exchange_control.sv \
	wbm_exchange_table.sv wbm_pending_queue.sv wbm_page_request.sv wbm_page_map.sv wbm_land_tally.sv \
	wbm_context_memory.sv wbm_skid_buffer.sv wbm_xrdy_builder.sv wbm_port_registers.sv wbm_clock_gate.sv
QUOTA_BOXES := wbm_landing wbm_sram_1p_256x32 wbm_sram_1p_512x16
QUOTA_SCRIPTS := quota_proof.sby quota_proof.sv quota_proof_rejects.sv flush_miter_cells.v

.PHONY: prove-quota-reject prove-quota-reject-bad

# Gather the proof inputs: RTL folder, proof folder
define quota_sources
	rm -rf $(2)/src; \
	mkdir -p $(2)/src; \
	for name in $(QUOTA_RTL); do cp $(1)/$$name $(2)/src/ || exit 1; done; \
	for name in $(QUOTA_SCRIPTS); do cp scripts/$$name $(2)/src/ || exit 1; done; \
	for name in $(QUOTA_BOXES); do \
	  { echo "// $$name ports"; echo; sed -n '/^module /,/^);/p' $(1)/$$name.sv; echo; echo endmodule; } \
	    > $(2)/src/$${name}_box.sv; \
	  grep -q '^);' $(2)/src/$${name}_box.sv || { echo "quota proof: no module header in $$name.sv"; exit 1; }; \
	done; \
	sed -i 's/^timeout [0-9]*$$/timeout $(QUOTA_WALL_S)/' $(2)/src/quota_proof.sby; \
	grep -q "^timeout $(QUOTA_WALL_S)$$" $(2)/src/quota_proof.sby || { echo "quota proof: no timeout line in quota_proof.sby"; exit 1; }; \
	echo "quota proof: $(words $(QUOTA_RTL)) RTL files and $(words $(QUOTA_BOXES)) boxes from $(1) in $(2)/src, $(QUOTA_WALL_S) s a task"
endef

# Run sby tasks: proof folder, tasks, log name
define quota_run
	echo "quota proof: sby $(2), $(QUOTA_THREADS) at a time"; \
	rm -rf $(1)/quota_proof $(1)/quota_proof_*; \
	cd $(1)/src && timeout $$(( $(QUOTA_WALL_S) * 2 + 60 )) \
	  sby -f -j $(QUOTA_THREADS) --prefix $(1)/quota_proof quota_proof.sby $(2) \
	  > $(1)/$(3).log 2>&1; \
	cd $(ROOT)
endef

# Check each task's verdict: proof folder, tasks, PASS or FAIL
define quota_verdicts
	failed=0; \
	for task in $(2); do \
	  status=$$(cat $(1)/quota_proof_$$task/status 2>/dev/null || echo "NONE - -"); \
	  set -- $$status; \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' \
	    $(1)/quota_proof_$$task/logfile.txt 2>/dev/null | tail -1); \
	  trace=""; \
	  if [ -f $(1)/quota_proof_$$task/engine_0/trace.vcd ]; then \
	    trace=", trace $(1)/quota_proof_$$task/engine_0/trace.vcd"; \
	  elif [ "$(3)" = FAIL ]; then \
	    failed=1; \
	  fi; \
	  echo "quota proof: $$task: $$1 after $${seconds:-?} s$$trace"; \
	  if [ "$$1" != "$(3)" ]; then failed=1; fi; \
	done; \
	[ $$failed = 0 ]
endef

prove-quota-reject:
	@$(call quota_sources,rtl,$(QUOTA_DIR))
	@$(call quota_run,$(QUOTA_DIR),$(QUOTA_PROOFS),proofs)
	@grep -h -E "Reached cover|summary: (engine_0 \(|Elapsed clock)" $(QUOTA_DIR)/proofs.log \
	  | sed -E 's/^SBY +[0-9:]+ \[[^]]*quota_proof_([a-z_]+)\] (engine_0|summary): (## +[0-9:]+ +)?/quota proof: \1: /' || true
	@echo "quota proof: answer: $$(grep -s 'Proved output' $(QUOTA_DIR)/quota_proof_answer/logfile.txt | wc -l) properties proved"
	@echo "quota proof: rejects: $$(grep -s 'Proved output' $(QUOTA_DIR)/quota_proof_rejects/logfile.txt | wc -l) properties proved"
	@$(call quota_verdicts,$(QUOTA_DIR),$(QUOTA_PROOFS),PASS) \
	  || { echo "prove-quota-reject: a task did not finish with PASS, see $(QUOTA_DIR)/proofs.log"; exit 1; }
	@echo "prove-quota-reject: quota 0 and 9 to 15 rejected, 1 to 8 served, REJECTS counted"

# The partition without its quota check must give a counterexample
prove-quota-reject-bad:
	@rm -rf $(QUOTA_DIR)/bad
	@mkdir -p $(QUOTA_DIR)/bad
	@cp -r rtl $(QUOTA_DIR)/bad/rtl
	@patch -p1 --no-backup-if-mismatch -d $(QUOTA_DIR)/bad < $(QUOTA_BAD_PATCH) > $(QUOTA_DIR)/bad/patch.log \
	  || { cat $(QUOTA_DIR)/bad/patch.log; echo "prove-quota-reject-bad: $(QUOTA_BAD_PATCH) does not apply"; exit 1; }
	@echo "quota proof: $(QUOTA_BAD_PATCH) applied to a copy of the RTL"
	@$(call quota_sources,$(QUOTA_DIR)/bad/rtl,$(QUOTA_DIR)/bad)
	@$(call quota_run,$(QUOTA_DIR)/bad,$(QUOTA_BAD_PROOFS),proofs)
	@grep -h -E "Assert failed in|summary: (engine|counterexample)" $(QUOTA_DIR)/bad/proofs.log \
	  | sed -E 's/^SBY +[0-9:]+ \[[^]]*quota_proof_([a-z_]+)\] (engine_0|summary): (## +[0-9:]+ +)?/quota proof: \1: /' || true
	@$(call quota_verdicts,$(QUOTA_DIR)/bad,$(QUOTA_BAD_PROOFS),FAIL) \
	  || { echo "prove-quota-reject-bad: no counterexample for the patched RTL, see $(QUOTA_DIR)/bad/proofs.log"; exit 1; }
	@echo "prove-quota-reject-bad: the partition without its quota check was reported"

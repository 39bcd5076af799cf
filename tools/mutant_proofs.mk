# Proofs of mutants that no test can show at the partition ports

# Each mutant is a set of copies of RTL files made by scripts/mutant_apply.py.
# The unit is compared through its wrapper in tests/cases/mutant_proofs, which
# shows the ports as the partition reads them. A unit of several modules lists
# them in MUTANT_RTL_unit.
MUTANT_DIR := $(BUILD)/proofs
MUTANT_CASES := tests/cases/mutant_proofs
MUTANT_THREADS := 4
MUTANT_WALL_S := 600

# Units
MUTANT_FILES_wbm_translate := rtl/wbm_pkg.sv
MUTANT_FILES_wbm_rx_side := rtl/wbm_pkg.sv rtl/wbm_sync.sv rtl/wbm_clock_gate.sv
MUTANT_FILES_wbm_xrdy_pair := rtl/wbm_pkg.sv rtl/wbm_skid_buffer.sv
MUTANT_RTL_wbm_xrdy_pair := rtl/wbm_exchange_control.sv rtl/wbm_xrdy_builder.sv
MUTANT_CLOCK_wbm_translate := core_clk
MUTANT_RESET_wbm_translate := core_rst_n
MUTANT_CLOCK_wbm_xrdy_pair := core_clk
MUTANT_RESET_wbm_xrdy_pair := core_reset_n
mutant_rtl = $(or $(MUTANT_RTL_$(1)),rtl/$(1).sv)

# Check an exit code against the expected outcome: name, code, expected
define mutant_verdict
	if [ $(2) -eq $(3) ]; then \
	  echo "prove-$(1): PASS (exit $(2), as expected)"; \
	else \
	  echo "prove-$(1): FAIL exit $(2), expected $(3)"; exit 1; \
	fi
endef

# Equivalence checker: mutant name, unit, expected exit of the mutant job.
# The checker takes a netlist as its candidate, so the mutant is synthesized
# and a second job proves that netlist equal to the mutant's own RTL. The
# original is read from copies too, which take the edits that a bad case
# gives both sides.
define eq_mutant_rule
.PHONY: prove-$(1)
prove-$(1):
	@set -e; dir=$$$$(realpath -m $(MUTANT_DIR)/$(1)); rm -rf $$$$dir; \
	mkdir -p $$$$dir/mutant/in $$$$dir/synthesis/in $$$$dir/original $$$$dir/mutated; \
	cp $(call mutant_rtl,$(2)) $$$$dir/original; \
	cp $(call mutant_rtl,$(2)) $$$$dir/mutated; \
	python3 scripts/mutant_apply.py --context $(1) $$$$dir/original; \
	python3 scripts/mutant_apply.py $(1) $$$$dir/mutated; \
	original='$(MUTANT_FILES_$(2)) $(foreach file,$(call mutant_rtl,$(2)),'$$$$dir/original/$(notdir $(file))') $(MUTANT_CASES)/$(2)_observed.sv'; \
	mutated='$(MUTANT_FILES_$(2)) $(foreach file,$(call mutant_rtl,$(2)),'$$$$dir/mutated/$(notdir $(file))') $(MUTANT_CASES)/$(2)_observed.sv'; \
	echo "prove-$(1): references and the mutant's netlist, logs in $$$$dir"; \
	$(SYNTH_EXE) ref --top $(2)_observed --lib $(CELL_LIB_SLOW) -o $$$$dir/mutant/in/golden.v \
	  $$$$original > $$$$dir/golden.log 2>&1 \
	  || { echo "prove-$(1): FAIL no reference, see $$$$dir/golden.log"; exit 1; }; \
	$(SYNTH_EXE) ref --top $(2)_observed --lib $(CELL_LIB_SLOW) -o $$$$dir/synthesis/in/golden.v \
	  $$$$mutated > $$$$dir/mutant_golden.log 2>&1 \
	  || { echo "prove-$(1): FAIL no reference of the mutant, see $$$$dir/mutant_golden.log"; exit 1; }; \
	$(SYNTH_EXE) tools/mutant_synth.tcl top $(2)_observed lib $(CELL_LIB_SLOW) \
	  out $$$$dir/mutant/in/net.v threads $(MUTANT_THREADS) \
	  rtl "$$$$mutated" > $$$$dir/synth.log 2>&1 \
	  || { echo "prove-$(1): FAIL no netlist, see $$$$dir/synth.log"; exit 1; }; \
	cp $$$$dir/mutant/in/net.v $$$$dir/synthesis/in/net.v; \
	for job in synthesis mutant; do \
	  tclsh tools/mutant_job.tcl folder $$$$dir/$$$$job top $(2)_observed lib $(CELL_LIB_SLOW) \
	    clock $(MUTANT_CLOCK_$(2)) reset $(MUTANT_RESET_$(2)) \
	    constants '$(MUTANT_CONSTANTS_$(2))' wall $(MUTANT_WALL_S) threads $(MUTANT_THREADS); \
	done; \
	echo "prove-$(1): netlist against the mutant's RTL"; \
	start=$$$$SECONDS; \
	code=0; \
	(cd $$$$dir/synthesis && $(EQ_EXE) --config job.yaml > run.log 2>&1) || code=$$$$?; \
	grep -h 'Verdict' $$$$dir/synthesis/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	$(call mutant_verdict,$(1) synthesis,$$$$code,0); \
	echo "prove-$(1): mutant against the original"; \
	code=0; \
	(cd $$$$dir/mutant && $(EQ_EXE) --config job.yaml > run.log 2>&1) || code=$$$$?; \
	grep -h -E 'Found difference for|Verdict' $$$$dir/mutant/run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'; \
	echo "prove-$(1): $$$$((SECONDS - start)) s"; \
	$(call mutant_verdict,$(1),$$$$code,$(3))
endef

# Open tools, where the checker gave no answer: mutant name, unit, expected exit
define miter_mutant_rule
.PHONY: prove-$(1)
prove-$(1):
	@set -e; dir=$$$$(realpath -m $(MUTANT_DIR)/$(1)); rm -rf $$$$dir; mkdir -p $$$$dir; \
	python3 scripts/mutant_apply.py $(1) $$$$dir; \
	code=0; \
	scripts/mutant_miter.sh $$$$dir $(2)_observed \
	  '$(MUTANT_FILES_$(2)) $(MUTANT_CASES)/sg13g2_slgcp_1.sv rtl/$(2).sv $(MUTANT_CASES)/$(2)_observed.sv' \
	  '$(MUTANT_FILES_$(2)) $(MUTANT_CASES)/sg13g2_slgcp_1.sv '$$$$dir/$(2).sv' $(MUTANT_CASES)/$(2)_observed.sv' \
	  || code=$$$$?; \
	$(call mutant_verdict,$(1),$$$$code,$(3))
endef

# Proofs, and bad cases whose difference each method must report
$(eval $(call eq_mutant_rule,stage_len_hold,wbm_translate,0))
$(eval $(call miter_mutant_rule,store_header_word,wbm_rx_side,0))
$(eval $(call eq_mutant_rule,stage_len_load,wbm_translate,1))
$(eval $(call miter_mutant_rule,store_header_holding,wbm_rx_side,1))
$(eval $(call eq_mutant_rule,xrdy_oxid_idle,wbm_xrdy_pair,0))
$(eval $(call eq_mutant_rule,xrdy_oxid_busy_grant,wbm_xrdy_pair,1))
$(eval $(call eq_mutant_rule,xrdy_length_idle,wbm_xrdy_pair,0))
$(eval $(call eq_mutant_rule,xrdy_length_busy_grant,wbm_xrdy_pair,1))

.PHONY: prove-mutants prove-mutants-bad
prove-mutants: prove-stage_len_hold prove-store_header_word prove-xrdy_oxid_idle \
  prove-xrdy_length_idle
prove-mutants-bad: prove-stage_len_load prove-store_header_holding prove-xrdy_oxid_busy_grant \
  prove-xrdy_length_busy_grant

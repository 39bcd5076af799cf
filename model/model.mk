# Protocol models

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR ?= rumur
MODEL_CC := cc -O2 -mcx16

# Runs that must pass: source model and the constants that a run changes
PASS_RUNS := page_ownership page_ownership_abort_race free_list_pipeline

SOURCE_page_ownership := page_ownership
EDITS_page_ownership :=

# A second command in the queue lets an abort race its exchange's DONE,
# which needs one port only.
SOURCE_page_ownership_abort_race := page_ownership
EDITS_page_ownership_abort_race := PORTS=1 COMMAND_DEPTH=2

SOURCE_free_list_pipeline := free_list_pipeline
EDITS_free_list_pipeline :=

# Runs with a rejected rule, each of which must fail with its message
FAIL_RUNS := publish_at_first_write abort_on_rxid_only backend_keeps_pages \
  prefetch_unwritten_word combine_without_lap push_in_flight_page

SOURCE_publish_at_first_write := page_ownership
EDITS_publish_at_first_write := PUBLISH_AT_ACCEPT=false ABORT_WAITS_FOR_LANDING=false
EXPECT_publish_at_first_write := write into a page that its exchange does not own

SOURCE_abort_on_rxid_only := page_ownership
EDITS_abort_on_rxid_only := PORTS=1 COMMAND_DEPTH=2 ABORT_MATCHES_EXCHANGE=false
EXPECT_abort_on_rxid_only := abort ended an exchange that it did not name

SOURCE_backend_keeps_pages := page_ownership
EDITS_backend_keeps_pages := BACKEND_DROPS_ON_RESET=false
EXPECT_backend_keeps_pages := page put on the free list twice

SOURCE_prefetch_unwritten_word := free_list_pipeline
EDITS_prefetch_unwritten_word := PREFETCH_WRITTEN_ONLY=false
EXPECT_prefetch_unwritten_word := popped an entry that holds no free page

SOURCE_combine_without_lap := free_list_pipeline
EDITS_combine_without_lap := COMBINE_CHECKS_LAP=false
EXPECT_combine_without_lap := popped an entry that holds no free page

SOURCE_push_in_flight_page := free_list_pipeline
EDITS_push_in_flight_page := PARK_IN_FLIGHT=false
EXPECT_push_in_flight_page := page put on the free list while a frame writes into it

# Write a run's model with its constants changed, then build its verifier.
# A constant that is not found stops the build, so that no run checks the
# unchanged model by mistake.
define model_build
	@mkdir -p $(MODEL_DIR)
	@echo "model $(1): generating from model/$(SOURCE_$(1)).m $(EDITS_$(1))"
	@cp model/$(SOURCE_$(1)).m $(MODEL_DIR)/$(1).m
	@for edit in $(EDITS_$(1)); do \
	  name=$${edit%%=*}; value=$${edit#*=}; \
	  grep -q "^  $$name: " $(MODEL_DIR)/$(1).m || { echo "model $(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_DIR)/$(1).m; \
	done
	$(RUMUR) --threads $(MODEL_THREADS) $(2) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
endef

.PHONY: model model-counterexamples $(addprefix model-,$(PASS_RUNS)) $(addprefix model-fail-,$(FAIL_RUNS))

model: $(addprefix model-,$(PASS_RUNS))
	@echo "model: $(words $(PASS_RUNS)) runs passed"

model-counterexamples: $(addprefix model-fail-,$(FAIL_RUNS))
	@echo "model-counterexamples: $(words $(FAIL_RUNS)) rejected rules fail as expected"

# Scalarset schedules are off in the passing runs, because tracking the
# permutations of eight pages stalls the free list model. They only name
# scalarset values in traces, which a passing run does not print.
$(addprefix model-,$(PASS_RUNS)): model-%:
	$(call model_build,$*,--scalarset-schedules off)
	@echo "model $*: running, limit $(MODEL_SECONDS) s"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	echo "model $*: exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep "states, .* rules fired" $(MODEL_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, no result within $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -m1 -A2 "error trace for" $(MODEL_DIR)/$*.log; \
	  echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass"

$(addprefix model-fail-,$(FAIL_RUNS)): model-fail-%:
	$(call model_build,$*,)
	@echo "model $*: running, expecting: $(EXPECT_$*)"
	@timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "Assertion failed: .*: $(EXPECT_$*)$$" $(MODEL_DIR)/$*.log; then \
	  echo "model $*: FAIL, exit $$status without the expected error"; exit 1; \
	fi; \
	grep -m1 "Assertion failed" $(MODEL_DIR)/$*.log; \
	echo "model $*: counterexample of $$(grep -c '^Rule ' $(MODEL_DIR)/$*.log) steps in $(MODEL_DIR)/$*.log"

# The whole release, in order

# Every step runs from a clean checkout into an empty build folder, and the
# first step that fails stops the release and is named. Flat timing runs
# again after the release bars, because each sign-off run writes its own
# extraction, and the tables and the hand-off read that. The rehearsal
# records its figures, as the levels do in the first step: on a new base
# layout its record from the release before no longer holds.
RELEASE_LOGS := $(BUILD)/release_logs
RELEASE_CORES ?= 12
RELEASE_STEPS := \
	signoff:signoff,SIGNOFF_CORES=$(RELEASE_CORES),SIGNOFF_FLAGS=--record \
	release-bars:signoff-wbm_port,signoff-cedar_wbm,SIGNOFF_CORES=$(RELEASE_CORES),SIGNOFF_FLAGS=--release \
	rehearsal:signoff-metal-eco,SIGNOFF_CORES=$(RELEASE_CORES),SIGNOFF_FLAGS=--record \
	flat-timing:flat-modes \
	tables:budget-table,pin-order-check,ir-report,one-abstract,unit-cells,spare-table,density-table \
	handoff:handoff

.PHONY: release
release:
	@test -n "$(strip $(RUN_NAME))" || { echo "release: give the run, for example RUN_NAME=\"runs 30\""; exit 1; }
	@test -z "$$(git -C $(ROOT) status --porcelain)" || { echo "release: FAIL the checkout has changes; release from a clean one"; exit 1; }
	@mkdir -p $(BUILD)
	@test -z "$$(ls -A $(BUILD))" || { echo "release: FAIL the build folder $(BUILD) is not empty"; exit 1; }
	@mkdir -p $(RELEASE_LOGS)
	@number=0; \
	for entry in $(RELEASE_STEPS); do \
	  number=$$((number + 1)); name=$${entry%%:*}; words=$$(echo $${entry#*:} | tr , ' '); \
	  log=$(RELEASE_LOGS)/$$(printf %02d $$number)_$$name.log; start=$$(date +%s); \
	  echo "release: step $$number, $$name: make $$words, log in $$log"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$words RUN_NAME="$(RUN_NAME)" > $$log 2>&1; \
	  status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  grep -h -E '^(SIGNOFF|signoff[-a-z_]*: |flat-modes: |[0-9]+ passed)' $$log | sed 's/^/  /'; \
	  if [ $$status -ne 0 ]; then \
	    tail -20 $$log | sed 's/^/  /'; \
	    echo "release: FAIL at step $$number, $$name (exit $$status after $$seconds s)"; exit 1; \
	  fi; \
	  echo "release: step $$number, $$name passed in $$seconds s"; \
	done; \
	echo "release: every step passed for $(RUN_NAME), layouts of commit $$(cat $(BUILD)/build_commit.txt)"

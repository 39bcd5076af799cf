# Hand-off reports: IR drop, one abstract, cells per unit

REPORTS_DIR ?= $(BUILD)/reports
HANDOFF_BAD_DIR ?= $(BUILD)/handoff_bad
FINAL_PORT = $(BUILD)/flow/wbm_port/final
FINAL_TOP = $(BUILD)/flow/cedar_wbm/final
VIEWS_PORT = $(BUILD)/flow/wbm_port/views

.PHONY: handoff-reports ir-report ir-report-bad one-abstract one-abstract-bad unit-cells
handoff-reports: ir-report ir-report-bad one-abstract one-abstract-bad unit-cells

# Stop where the caller named no run
define require_run
	@test -n "$(strip $(RUN_NAME))" || { echo "$(1): FAIL give the run, for example RUN_NAME='runs 15'"; exit 1; }
endef

# Static IR drop of both levels against their limits and the sum against 3%
IR_REPORT ?= $(REPORTS_DIR)/ir_report.txt
ir_report = python3 $(ROOT)/scripts/ir_report.py --root $(ROOT) --build $(BUILD) --run "$(RUN_NAME)"

ir-report:
	$(call require_run,ir-report)
	@echo "ir-report: both levels of $(RUN_NAME) into $(IR_REPORT)"
	@$(ir_report) --output $(IR_REPORT)

# The report must fail on a partition result without its VSS rail, and on a
# top result whose VDD drop is above the top's limit
IR_BAD_DIR = $(HANDOFF_BAD_DIR)/ir_report
ir-report-bad: RUN_NAME = ir-report-bad
ir-report-bad:
	@rm -rf $(IR_BAD_DIR) && mkdir -p $(IR_BAD_DIR)
	@echo "ir-report-bad: removing drop/VSS from a copy of the partition's report.json"
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); ir = report["checks"]["ir"]; \
	  ir["items"] = [item for item in ir["items"] if item["name"] != "drop/VSS"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(BUILD)/signoff/wbm_port/report.json $(IR_BAD_DIR)/wbm_port.json
	@$(ir_report) --partition-report $(IR_BAD_DIR)/wbm_port.json --output $(IR_BAD_DIR)/no_rail.txt > $(IR_BAD_DIR)/no_rail.log; \
	  status=$$?; cat $(IR_BAD_DIR)/no_rail.log; \
	  if [ $$status -eq 0 ]; then echo "ir-report-bad: FAIL the missing rail passed"; exit 1; fi
	@grep -q "^FAIL wbm_port VSS: .* has no item drop/VSS$$" $(IR_BAD_DIR)/no_rail.log || \
	  { echo "ir-report-bad: FAIL no message for the missing rail"; exit 1; }
	@echo "ir-report-bad: setting the top's VDD drop to 1.5% in a copy of its report.json"
	@python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); \
	  item = next(item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VDD"); \
	  item["text"] = re.sub(r"^\S+ %", "1.5 %", item["text"]); json.dump(report, open(sys.argv[2], "w"))' \
	  $(BUILD)/signoff/cedar_wbm/report.json $(IR_BAD_DIR)/cedar_wbm.json
	@$(ir_report) --top-report $(IR_BAD_DIR)/cedar_wbm.json --output $(IR_BAD_DIR)/over.txt > $(IR_BAD_DIR)/over.log; \
	  status=$$?; cat $(IR_BAD_DIR)/over.log; \
	  if [ $$status -eq 0 ]; then echo "ir-report-bad: FAIL the drop above the limit passed"; exit 1; fi
	@grep -q "^FAIL cedar_wbm VDD: drop 1.5000% above the limit of 1.0%$$" $(IR_BAD_DIR)/over.log || \
	  { echo "ir-report-bad: FAIL no message for the drop above the limit"; exit 1; }
	@echo "ir-report-bad: both broken results failed, as they must"

# The four slots are one partition: DEF placement, GDS, LEF and Liberty
ONE_ABSTRACT ?= $(REPORTS_DIR)/one_abstract.txt
one_abstract = $(PYTHON_EXE) $(ROOT)/scripts/one_abstract.py --top-gds $(FINAL_TOP)/6_final.gds \
	--partition-def $(FINAL_PORT)/6_final.def --partition-gds $(FINAL_PORT)/6_final.gds \
	--lef $(VIEWS_PORT)/wbm_port.lef --liberty $(foreach corner,slow typ fast,$(VIEWS_PORT)/wbm_port_$(corner).lib)

one-abstract:
	@test -n "$(PYTHON_EXE)" || { echo "one-abstract: FAIL PYTHON_EXE names no Python with klayout"; exit 1; }
	@echo "one-abstract: into $(ONE_ABSTRACT)"
	@$(one_abstract) --top-def $(FINAL_TOP)/6_final.def --output $(ONE_ABSTRACT)

# The check must fail on a top DEF where u_port2 is flipped to FS
ONE_ABSTRACT_BAD_DIR = $(HANDOFF_BAD_DIR)/one_abstract
one-abstract-bad:
	@test -n "$(PYTHON_EXE)" || { echo "one-abstract-bad: FAIL PYTHON_EXE names no Python with klayout"; exit 1; }
	@rm -rf $(ONE_ABSTRACT_BAD_DIR) && mkdir -p $(ONE_ABSTRACT_BAD_DIR)
	@echo "one-abstract-bad: placing u_port2 in FS in a copy of $(FINAL_TOP)/6_final.def"
	@sed -E 's/^(\s*- u_port2 wbm_port \+ (FIXED|PLACED) \( -?[0-9]+ -?[0-9]+ \)) N ;/\1 FS ;/' \
	  $(FINAL_TOP)/6_final.def > $(ONE_ABSTRACT_BAD_DIR)/6_final.def
	@test "$$(grep -c -E '^\s*- u_port2 wbm_port \+ (FIXED|PLACED) .* FS ;' $(ONE_ABSTRACT_BAD_DIR)/6_final.def)" = 1 || \
	  { echo "one-abstract-bad: FAIL u_port2 was not turned"; exit 1; }
	@$(one_abstract) --top-def $(ONE_ABSTRACT_BAD_DIR)/6_final.def --output $(ONE_ABSTRACT_BAD_DIR)/one_abstract.txt \
	  > $(ONE_ABSTRACT_BAD_DIR)/check.log; \
	  status=$$?; grep -E '^(FAIL|one-abstract:)' $(ONE_ABSTRACT_BAD_DIR)/check.log; \
	  if [ $$status -eq 0 ]; then echo "one-abstract-bad: FAIL the turned slot passed"; exit 1; fi
	@grep -q "^FAIL one orientation: u_port0 N, u_port1 N, u_port2 FS, u_port3 N$$" $(ONE_ABSTRACT_BAD_DIR)/check.log && \
	  grep -q "^FAIL u_port2: a GDS reference at .* in FS$$" $(ONE_ABSTRACT_BAD_DIR)/check.log || \
	  { echo "one-abstract-bad: FAIL no message for the turned slot"; exit 1; }
	@echo "one-abstract-bad: the turned slot failed, as it must"

# Cells per unit of both levels, into the documents
UNIT_CELLS_DOC ?= $(ROOT)/doc/unit_cells.rst
UNIT_CELLS_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef) $(VIEWS_PORT)/wbm_port.lef

unit-cells:
	$(call require_run,unit-cells)
	@echo "unit-cells: $(RUN_NAME) into $(UNIT_CELLS_DOC)"
	@python3 $(ROOT)/scripts/unit_cells.py --root $(ROOT) --build $(BUILD) --run "$(RUN_NAME)" \
	  --lef $(UNIT_CELLS_LEFS) --output $(UNIT_CELLS_DOC)

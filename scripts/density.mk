# Density of each layer at both levels, on the filled GDS

DENSITY_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc
DENSITY_TABLE ?= $(ROOT)/doc/density.rst
DENSITY_WORK := $(BUILD)/density
DENSITY_THREADS := 7

.PHONY: density-table density-table-bad

# Run the kit's density deck on both levels and write the table
density-table:
	@test -n "$(strip $(RUN_NAME))" || { echo "density-table: give the run, for example RUN_NAME=\"runs 30\""; exit 1; }
	python3 $(ROOT)/scripts/density_table.py --deck $(DENSITY_DECK) --work $(DENSITY_WORK) --threads $(DENSITY_THREADS) \
	  --level wbm_port $(PORT_FINAL)/6_final.gds --level cedar_wbm $(TOP_FINAL)/6_final.gds \
	  --run "$(RUN_NAME)" --commit "$$(cat $(BUILD)/build_commit.txt 2>/dev/null || echo unknown)" --out $(DENSITY_TABLE)

# The table must fail on a log with a layer under its minimum, a line
# without bounds and a missing layer
density-table-bad:
	@mkdir -p $(BUILD)/checks
	@python3 $(ROOT)/scripts/density_table.py --log --level wbm_port $(ROOT)/tests/cases/density_bad/wbm_port_density.log \
	  --out $(BUILD)/checks/density_bad.rst > $(BUILD)/checks/density_bad.log 2>&1; status=$$?; \
	  cat $(BUILD)/checks/density_bad.log; \
	  if [ $$status -eq 0 ]; then echo "density-table-bad: FAIL the bad log passed"; exit 1; fi
	@for message in "Metal2 at 30.00 % lies outside" "unread density line: .*Metal5" "no density for TopMetal2"; do \
	  grep -q "FAIL wbm_port: .*$$message" $(BUILD)/checks/density_bad.log || \
	    { echo "density-table-bad: FAIL no message '$$message'"; exit 1; }; \
	done
	@test ! -e $(BUILD)/checks/density_bad.rst || { echo "density-table-bad: FAIL a table was written"; exit 1; }
	@echo "density-table-bad: the bad log failed on each fault, as it must"

# POWER TABLE OF REVISION B
# Reads sign-off's power check of revision B's layout, which `make revb-power` writes. The bench's
# workload runs again on revision B's RTL with a probe that counts, over the same window, the cycles
# in which each register bank loads.
POWER_TABLE := build/power_table
POWER_TABLE_RUN := build/signoff_power$(GRADE_SUFFIX)_revb
POWER_TABLE_HOLD_CELLS = $(REVB_BUILD)/hold_cells.txt
POWER_TABLE_OPTIONS = --hold-cells $(POWER_TABLE_HOLD_CELLS) --limits signoff/$(REVB_TARGET).limits.toml
POWER_TABLE_CASES := tests/cases/power_table_bad

.PHONY: revb-power-table test-power-table

revb-power-table: revb-sources
	mkdir -p $(POWER_TABLE)
	python3 scripts/power_table.py probe $(POWER_TABLE_RUN) --loads $(POWER_TABLE)/revb_loads.txt -o $(POWER_TABLE)/revb_probe.sv
	rm -f $(POWER_TABLE)/revb_loads.txt
	$(SIMULATION_ONE_THREAD) $$(cat $(REVB_RTL_FILES)) tb/macros/*.v tb/cells/*.v $(REVB_TESTBENCH) $(POWER_TABLE)/revb_probe.sv \
	  --top mre_tb --top power_bank_probe --timescale 1ns/1ps -f $(POWER_TABLE)/revb_probe.args > $(POWER_TABLE)/revb_loads.log 2>&1
	@grep -q '^BENCH PASS$$' $(POWER_TABLE)/revb_loads.log || { echo "FAIL  workload run ($(POWER_TABLE)/revb_loads.log)"; exit 1; }
	python3 scripts/power_table.py tables $(POWER_TABLE_RUN) $(POWER_TABLE_OPTIONS) --loads $(POWER_TABLE)/revb_loads.txt \
	  --banks 60 -o $(POWER_TABLE)/revb.rst
	@echo "power table in $(POWER_TABLE)/revb.rst"

# SELF-CHECK ON A SMALL CASE
# The case's run must pass as it stands, and fail with the message given once one file is replaced or removed.
POWER_TABLE_TEST = python3 scripts/power_table.py tables $(1) --hold-cells $(POWER_TABLE_CASES)/hold_cells.txt \
  --limits $(POWER_TABLE_CASES)/limits.toml --loads $(POWER_TABLE_CASES)/loads.txt -o $(1)/table.rst

test-power-table:
	rm -rf $(POWER_TABLE)/test && mkdir -p $(POWER_TABLE)/test
	cp -r $(POWER_TABLE_CASES)/run $(POWER_TABLE)/test/good
	@$(call POWER_TABLE_TEST,$(POWER_TABLE)/test/good) > $(POWER_TABLE)/test/good.log 2>&1 || \
	  { echo "FAIL  the good case fails ($(POWER_TABLE)/test/good.log)"; exit 1; }
	@grep -v '^#' $(POWER_TABLE_CASES)/cases.txt | while read -r name file replacement message; do \
	  cp -r $(POWER_TABLE_CASES)/run $(POWER_TABLE)/test/$$name; \
	  if [ "$$replacement" = "-" ]; then rm $(POWER_TABLE)/test/$$name/$$file; \
	  else cp $(POWER_TABLE_CASES)/$$replacement $(POWER_TABLE)/test/$$name/$$file; fi; \
	  if $(call POWER_TABLE_TEST,$(POWER_TABLE)/test/$$name) > $(POWER_TABLE)/test/$$name.log 2>&1; then \
	    echo "FAIL  $$name: the table was written"; exit 1; \
	  elif grep -qF -- "$$message" $(POWER_TABLE)/test/$$name.log; then \
	    echo "PASS  $$name: $$(cat $(POWER_TABLE)/test/$$name.log)"; \
	  else \
	    echo "FAIL  $$name: no '$$message' in $(POWER_TABLE)/test/$$name.log"; exit 1; \
	  fi; \
	done

# GATING CHECKS
# Each new clock gate's enable is checked two ways against revision B's RTL: by an equivalence job
# that pairs every register of the level's RTL with revision B's, and by an assertion for each gated
# bank, bound into revision B's RTL and run over every run of the locked bench. Both must fail on a
# copy whose enable of the cycle count's upper half leaves out the carry of the lower half.
ifndef SIMULATION
include tools/tools.mk
endif

.PHONY: lp-revb-sources lp-equiv-rtl test-lp-equiv-rtl lp-gating-assertions test-lp-gating-assertions

LP_REVB_RTL := build/mre_revb/rtl
LP_REVB_TESTBENCH := build/mre_revb/tb/mre_tb.sv
LP_LEVEL_RTL ?= build/mre_low_power/rtl
LP_BENCH_DESIGN := designs/mre_revb.json
LP_CARRY_BAD := tests/cases/lp_carry_bad
LP_EQUIVALENCE_RTL = $(EQUIVALENCE_RTL)

# REVISION B'S COPIES
# Made by the repository's own rules, outside the level's selection.
lp-revb-sources:
	+$(MAKE) --no-print-directory LEVEL= READS=5 GRADE=standard build/mre_revb/rtl_files.txt $(LP_REVB_TESTBENCH)

# EQUIVALENCE OF THE RTL
LP_EQUIV := build/equiv_rtl_mre_low_power

lp-equiv-rtl: lp-revb-sources $(LP_LEVEL_RTL)/mre.v
	$(LP_EQUIVALENCE_RTL) $(LP_REVB_RTL) $(LP_LEVEL_RTL) $(LP_EQUIV); \
	  status=$$?; cat $(LP_EQUIV)/verdict.txt; exit $$status

# The upper half of the cycle count without its carry must give a difference with a trace. No
# answer (exit 2) fails here as a pass would.
test-lp-equiv-rtl: lp-revb-sources $(LP_LEVEL_RTL)/mre.v
	rm -rf $(LP_EQUIV)_bad && mkdir -p $(LP_EQUIV)_bad/rtl
	cp $(LP_LEVEL_RTL)/*.v $(LP_EQUIV)_bad/rtl/
	patch -s -p1 -d $(LP_EQUIV)_bad < $(LP_CARRY_BAD)/rtl.patch
	$(LP_EQUIVALENCE_RTL) $(LP_REVB_RTL) $(LP_EQUIV)_bad/rtl $(LP_EQUIV)_bad/run; \
	  status=$$?; cat $(LP_EQUIV)_bad/run/verdict.txt; \
	  if [ $$status -ne 1 ]; then echo "FAIL  the bad copy ended with exit $$status, not a difference"; exit 1; fi
	@grep -q '^NOT-EQUIVALENT	.*cycles_high.*trace ' $(LP_EQUIV)_bad/run/verdict.txt || \
	  { echo "FAIL  no difference at cycles_high with a trace"; exit 1; }
	@test -s $(LP_EQUIV)_bad/run/trace.vcd || { echo "FAIL  the trace is empty"; exit 1; }
	@echo "the bad copy failed with a trace at cycles_high, as it should"

# BENCH RUNS WITH THE ASSERTIONS
# bench_runs writes into folder $(1) the file list, with the checker $(2) and any more files $(3),
# and one line for each bench run whose name matches $(4). It runs them four at a time and writes
# each run's verdict. A run passes when it exits 0 and no line reports an error or a failure. A run
# of the whole bench ($(5) = whole) must also end in BENCH PASS.
LP_GATING := build/lp_gating
LP_CHECKER := low_power/gating_check.sv
LP_RUN_SECONDS := 120

define bench_runs
	rm -rf $(1) && mkdir -p $(1)
	python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
	  print(" ".join(bench["files"]))' $(LP_BENCH_DESIGN) > $(1)/bench_files.txt
	{ for file in $$(cat build/mre_revb/rtl_files.txt) $$(cat $(1)/bench_files.txt) $(2) $(3); do echo $$file; done; } > $(1)/files.f
	python3 -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
	  [print(arguments.split()[0].split("=")[1], arguments) for arguments in bench["plusargs"]]' $(LP_BENCH_DESIGN) \
	  | grep -E "^($(4)) " > $(1)/runs.txt
	@top=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(LP_BENCH_DESIGN)); \
	  timescale=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["timescale"])' $(LP_BENCH_DESIGN)); \
	  xargs -P 4 -L 1 sh -c 'name=$$0; \
	    timeout -k 5 $(LP_RUN_SECONDS) $(SIMULATION_ONE_THREAD) -f $(1)/files.f --top '$$top' --timescale '$$timescale' "$$@" \
	      > $(1)/$$name.log 2>&1; status=$$?; \
	    reason=; \
	    [ $$status -eq 0 ] || reason="exit $$status"; \
	    grep -q "gating: bank" $(1)/$$name.log && reason="$$(grep -m1 -o "gating: bank [a-z0-9_]*" $(1)/$$name.log) and $$(grep -c "gating: bank" $(1)/$$name.log) messages"; \
	    [ -z "$$reason" ] && grep -qiE "^(ERROR|FATAL)|BENCH FAIL" $(1)/$$name.log && reason="$$(grep -m1 -iE "^(ERROR|FATAL)|BENCH FAIL" $(1)/$$name.log)"; \
	    [ -z "$$reason" ] && [ "$(5)" = whole ] && [ "$$(grep -E "^BENCH (PASS|FAIL)$$" $(1)/$$name.log | tail -1)" != "BENCH PASS" ] && reason="no BENCH PASS"; \
	    if [ -z "$$reason" ]; then echo "PASS  $$name" > $(1)/$$name.verdict; else echo "FAIL  $$name: $$reason" > $(1)/$$name.verdict; fi' \
	  < $(1)/runs.txt
endef

# Every bank has to be seen with its enable low in some cycle, or its assertion has checked nothing.
# The banks are named by their clock gates (u_lp_gate_NAME), and every gate name of the level's RTL
# needs an assertion of that name.
LP_ALL_RUNS := [a-z0-9_]+

lp-gating-assertions: lp-revb-sources $(LP_LEVEL_RTL)/mre.v
	$(call bench_runs,$(LP_GATING),$(LP_CHECKER),,$(LP_ALL_RUNS),whole)
	@while read name arguments; do \
	  cat $(LP_GATING)/$$name.verdict 2> /dev/null || echo "FAIL  $$name: no verdict"; done < $(LP_GATING)/runs.txt \
	  > $(LP_GATING)/summary.txt
	@grep -ho 'u_lp_gate_[a-z0-9_]*' $(LP_LEVEL_RTL)/*.v | sed 's/^u_lp_gate_//' | sort -u > $(LP_GATING)/rtl_banks.txt
	@awk '$$1 == "GATING" && $$4 == "low" { sub(/^mre_tb\.dut\./, "", $$3); low[$$2 " " $$3] += $$5 } \
	  END { for (key in low) print key, low[key] }' $(LP_GATING)/*.log | sort -V > $(LP_GATING)/banks.txt
	@awk 'FNR == NR { rtl[$$1] = 1; next } { seen[$$1] = 1; \
	  if ($$3 == 0) print "FAIL  bank " $$1 " in " $$2 ": never evaluated with its enable low"; \
	  else if (!($$1 in rtl)) print "FAIL  bank " $$1 ": no gate u_lp_gate_" $$1 " in the level'"'"'s RTL"; \
	  else printf "PASS  bank %-18s %-42s %9d cycles with the enable low\n", $$1, $$2, $$3 } \
	  END { for (bank in rtl) if (!(bank in seen)) print "FAIL  bank " bank ": gated in the level'"'"'s RTL, no assertion reported" }' \
	  $(LP_GATING)/rtl_banks.txt $(LP_GATING)/banks.txt >> $(LP_GATING)/summary.txt
	@runs=$$(wc -l < $(LP_GATING)/runs.txt); banks=$$(wc -l < $(LP_GATING)/banks.txt); \
	  if grep -q '^FAIL' $(LP_GATING)/summary.txt; then echo "FAIL: $$(grep -c '^FAIL' $(LP_GATING)/summary.txt) failed lines" >> $(LP_GATING)/summary.txt; \
	  else echo "PASS: $$runs bench runs, $$banks gated banks" >> $(LP_GATING)/summary.txt; fi
	@cat $(LP_GATING)/summary.txt
	@! grep -q '^FAIL' $(LP_GATING)/summary.txt

# DIRECTED RUN TO THE CARRY
# No bench run comes near 65,536 busy cycles, so the workload run is cut short after the harness
# has set the count's lower half just below its carry. With the true checker it must pass, with the
# checker whose enable leaves out the carry it must fail on the upper half's bank.
LP_GATING_BAD := build/lp_gating_bad

test-lp-gating-assertions: lp-revb-sources
	$(call bench_runs,$(LP_GATING_BAD)/true,low_power/gating_check.sv,$(LP_CARRY_BAD)/carry_harness.sv,workload,directed)
	mkdir -p $(LP_GATING_BAD)/checker
	cp low_power/gating_check.sv $(LP_GATING_BAD)/checker/
	patch -s -p2 -d $(LP_GATING_BAD)/checker < $(LP_CARRY_BAD)/gating_check.patch
	$(call bench_runs,$(LP_GATING_BAD)/carry,$(LP_GATING_BAD)/checker/gating_check.sv,$(LP_CARRY_BAD)/carry_harness.sv,workload,directed)
	@cat $(LP_GATING_BAD)/true/workload.verdict $(LP_GATING_BAD)/carry/workload.verdict
	@grep -q '^CARRY REACHED' $(LP_GATING_BAD)/true/workload.log || { echo "FAIL  the true run did not reach the carry"; exit 1; }
	@grep -q '^CARRY REACHED' $(LP_GATING_BAD)/carry/workload.log || { echo "FAIL  the bad run did not reach the carry"; exit 1; }
	@grep -q '^PASS' $(LP_GATING_BAD)/true/workload.verdict || { echo "FAIL  the directed run fails with the true checker"; exit 1; }
	@grep -q '^FAIL  workload: gating: bank seq_cycles_high ' $(LP_GATING_BAD)/carry/workload.verdict || \
	  { echo "FAIL  the checker without the carry did not fail on seq_cycles_high"; exit 1; }
	@echo "the checker without the carry failed on seq_cycles_high, and the true one passed the same run"

# MODEL AND CASES
.PHONY: scan-description doc-image cases model-test bench mutants coverage equiv equiv-faults ci ci-flow signoff tools-check check-route test-check-route bumps \
  bench-phases test-bench-phases layout-revision-a signoff-revision-a release-revision-a

cases:
	python3 model/gen_cases.py --reads $(READS)

model-test:
	python3 model/test_model.py

# SIGN-OFF GROUPS
# The sign-off command's cores are pinned, so that both grades can run side by side.
SIGNOFF_CORES := 7
SIGNOFF := signoff run -j $(SIGNOFF_CORES) signoff/$(TARGET).toml

bench: $(GRADE_DESIGN)
	$(SIGNOFF) --only lock,design,bench --out build/signoff_bench$(GRADE_SUFFIX)

mutants: $(GRADE_DESIGN)
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff_mutants$(GRADE_SUFFIX)

coverage: $(GRADE_DESIGN)
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff_coverage$(GRADE_SUFFIX)

# BENCH AT SEVERAL PHASES
# Every bench run on the RTL at each pair of clk_core period and clk_cfg start offset in the pair
# file, four runs at a time. Sign-off runs the bench at one period only, where the result copy
# falls at one point of the clk_cfg cycle, so the pairs spread the registers run's last merged
# word over that cycle and the script fails unless it reaches every eighth of it.
BENCH_PHASES := build/bench_phases
BENCH_PAIRS := tests/cases/bench_phases.txt
BENCH_DESIGN ?= design.json
BENCH_PHASES_RUN = BENCH_SIMULATOR="$(SIMULATION_ONE_THREAD)" BENCH_JOBS=4 BENCH_TIME_LIMIT=60 \
  tclsh scripts/bench_phases.tcl $(BENCH_DESIGN) $(BENCH_PAIRS)

bench-phases:
	rm -rf $(BENCH_PHASES) && mkdir -p $(BENCH_PHASES)
	$(BENCH_PHASES_RUN) $(BENCH_PHASES) $(CHECK_RTL)

# The bad case must fail a run that passed in the last make bench-phases on the RTL, since a
# failure of both would say nothing about the fault.
test-bench-phases:
	@test -f $(BENCH_PHASES)/summary.txt || { echo "no $(BENCH_PHASES)/summary.txt, make bench-phases first"; exit 1; }
	$(call patched_rtl,$(BENCH_PHASES)_bad,tests/cases/bench_phases_bad/fault.patch)
	! $(BENCH_PHASES_RUN) $(BENCH_PHASES)_bad/runs $(BENCH_PHASES)_bad/rtl > $(BENCH_PHASES)_bad/summary.log
	@awk -F: 'FNR == NR { if (/^FAIL  [^:]*: [A-Z]+, /) good[$$1] = 1; next } /^FAIL  .*: FAIL, / && !($$1 in good) { print; count++ } \
	  END { if (!count) print "no run failed on the bad RTL alone"; exit !count }' $(BENCH_PHASES)/summary.txt $(BENCH_PHASES)_bad/summary.log
	@$(call EXPECT_FAILURE,$(BENCH_PHASES)_bad/summary.log)

# EQUIVALENCE
# The last netlist of the flow against the RTL, with scan held off. A miss
# fails here unless signoff/pending lists it under flow_equivalence.
equiv: $(BUILD)/final.def
	FLOW_STAGE=final $(LAYOUT) flow/write_netlist.tcl > $(BUILD)/logs/write_netlist.log 2>&1
	$(EQUIVALENCE_RUN) $(BUILD)/final.v $(BUILD)/synth_stages build/equiv$(GRADE_SUFFIX) $(RTL) || \
	  { grep -q '^flow_equivalence ' signoff/pending && echo "listed miss: flow_equivalence"; }

# SEEDED FAULTS OF THE EQUIVALENCE PROOF
# The true netlist first, then a copy of it with each fault of tests/faults/equiv_$(TARGET), each
# of which must fail the proof. The summary lists each run's verdict and wall time.
EQUIV_FAULT_FILES = $(sort $(wildcard tests/faults/equiv_$(TARGET)/*.fault))

equiv-faults: $(BUILD)/final.def
	FLOW_STAGE=final $(LAYOUT) flow/write_netlist.tcl > $(BUILD)/logs/write_netlist.log 2>&1
	$(EQUIVALENCE_FAULTS) $(BUILD)/final.v $(BUILD)/synth_stages build/equiv_faults_$(TARGET) $(EQUIV_FAULT_FILES) -- $(RTL)

# Each fault file of tests/cases/seed_fault_bad names an instance, a pin or a cell that the small
# netlist there lacks. Seeding must stop on each with the message that cases.txt gives, so that a
# crash or another stop does not count.
SEED_FAULT_BAD := build/seed_fault_bad
SEED_FAULT_CASES := tests/cases/seed_fault_bad

.PHONY: test-seed-fault
test-seed-fault:
	@rm -rf $(SEED_FAULT_BAD) && mkdir -p $(SEED_FAULT_BAD)
	@grep -Ev '^(#|$$)' $(SEED_FAULT_CASES)/cases.txt | { passed=0; failed=0; \
	  while read -r name message; do \
	    log=$(SEED_FAULT_BAD)/$$name.log; \
	    if python3 scripts/seed_fault.py $(SEED_FAULT_CASES)/$$name.fault $(SEED_FAULT_CASES)/netlist.v \
	        $(SEED_FAULT_BAD)/$$name.v > $$log 2>&1; then \
	      echo "FAIL  $$name: seeded, expected to stop with '$$message'"; failed=$$((failed + 1)); \
	    elif grep -qxF -- "seed_fault: $$message" $$log; then \
	      echo "PASS  $$name: $$message"; passed=$$((passed + 1)); \
	    else \
	      echo "FAIL  $$name: $$(tail -1 $$log), expected '$$message'"; failed=$$((failed + 1)); \
	    fi; \
	  done; \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0 && test $$passed -gt 0; }

# ROUTED FLOW GATE
check-route: $(BUILD)/final_report.txt
	tclsh scripts/check_route.tcl $(BUILD)/final_report.txt

test-check-route:
	! tclsh scripts/check_route.tcl tests/cases/route_bad/final_report.txt

# CONTINUOUS INTEGRATION
# Both grades run their bench at their own period and their flow through detailed routing, with
# the early sign-off, the floorplan check and the equivalence proof. Coverage and mutants do not
# depend on the period, so they run once. The bench also runs at every pair of the pair file.
# Revision B runs its bench at every pair too, and its bench and ECO on each grade's routed layout.
# The three-read derivative runs its bench, and its flow through detailed routing and equivalence,
# and beside it the low-power level its bench, its gating checks and its flow in the same way.
ci: tools-check model-test test-seed-fault test-power-table
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff_ci$(GRADE_SUFFIX)
	$(MAKE) GRADE=fast bench
	$(MAKE) bench-phases test-bench-phases
	$(MAKE) revb-sources
	$(MAKE) $(REVB_SETTINGS) bench-phases test-bench-phases
	$(MAKE) ci-flow
	$(MAKE) GRADE=fast ci-flow
	$(MAKE) ci-revision-b
	$(MAKE) GRADE=fast ci-revision-b
	@mkdir -p build
	$(MAKE) LEVEL=mre_low_power ci > build/ci_mre_low_power.log 2>&1 & level=$$!; \
	$(MAKE) READS=3 ci; status=$$?; \
	wait $$level || { echo "FAIL  the low-power level, see build/ci_mre_low_power.log"; status=1; }; \
	tail -n 40 build/ci_mre_low_power.log; exit $$status

ci-flow: synth floorplan place timing check-floorplan test-check-floorplan early route report check-route test-check-route equiv

tools-check:
	@for tool in $(FLOW_TOOLS) signoff openroad verilator yosys klayout python3 tclsh; do \
	  command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; done

# BUMP FEED POINTS
# The committed copy follows the floorplan; sign-off's rebuilt check holds the two equal.
bumps: $(BUILD)/floorplan.odb
	cp $(BUILD)/power_sources.toml signoff/mre.bumps.toml

# README PICTURE
doc-image: $(BUILD)/final.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen FLOW_STAGE=final IMAGE_RESOLUTION=0.5 IMAGE_FILE=doc/layout$(GRADE_SUFFIX).png \
	  openroad -no_splash -gui -exit flow/image.tcl > $(BUILD)/logs/doc_image.log 2>&1

# SIGN-OFF
# Revision A's whole flow to GDS, with an ECO where the routed design still misses, then revision
# B's functional ECO on that layout, the sign-off command on revision B and the project's own
# checks on its layout. signoff-revision-a signs off revision A as released.
signoff: layout-revision-a
	$(MAKE) signoff-revision-b

layout-revision-a: gds report
	tclsh scripts/check_route.tcl $(BUILD)/final_report.txt > /dev/null || $(MAKE) eco gds report

signoff-revision-a: layout-revision-a $(GRADE_DESIGN)
	$(SIGNOFF) --out build/signoff_full$(GRADE_SUFFIX)
	$(MAKE) own-checks

# HAND-OFF VIEWS
include handoff.mk

# SCAN CHAIN DESCRIPTION
# The committed copy follows the placement; sign-off's rebuilt check holds the two equal.
scan-description: $(BUILD)/place.odb
	mkdir -p views
	cp $(BUILD)/scan_chains.txt views/$(TARGET).scan_chains.txt

# CLOSURE REPORT
# Paths by class, hold, port budgets and global-route usage over the merge lanes, from the
# routed layout and its extraction, two sessions at a time.
CLOSURE := build/closure$(GRADE_SUFFIX)
CLOSURE_RUNS := func_SS shift_SS func_FF shift_FF func_TT shift_TT

.PHONY: closure-report
closure-report: $(CHECKS)/final.spef
	@mkdir -p $(CLOSURE)/logs
	@rm -f $(CLOSURE)/summary*.txt
	@printf '%s\n' $(CLOSURE_RUNS) lanes | xargs -P 2 -I RUN sh -c \
	  'run=RUN; if [ $$run = lanes ]; then script=flow/report_lanes.tcl; else script=flow/report_paths.tcl; fi; \
	   CLOSURE_DIR=$(CLOSURE) CLOSURE_SPEF=$(CHECKS)/final.spef FLOW_MODE=$${run%_*} FLOW_CORNER=$${run#*_} $(LAYOUT) $$script > $(CLOSURE)/logs/$$run.log 2>&1 || \
	   { echo "$$run failed, see $(CLOSURE)/logs/$$run.log"; exit 1; }'
	cat $(foreach run,$(CLOSURE_RUNS) lanes,$(CLOSURE)/summary_$(run).txt) > $(CLOSURE)/summary.txt
	@cat $(CLOSURE)/summary.txt

# RELEASE
# make release releases revision B (revision_b.mk). Revision A's release is make signoff-revision-a,
# the floorplan check and the early sign-off on the same build, the hand-off views with their
# check, the drop maps and the closure report, the bench at every pair of periods and offsets
# (once, with the standard grade, since it runs on the RTL), every own check's bad case, a faster
# grade's abstract against the standard grade's, and last the sign-off command's release bars.
.PHONY: release
release: signoff
	$(MAKE) release-revision-b

release-revision-a: signoff-revision-a
	$(MAKE) check-floorplan early handoff check-handoff handoff-reports closure-report
	$(if $(GRADE_SUFFIX),,$(MAKE) bench-phases test-bench-phases)
	$(MAKE) test-check-floorplan test-check-route test-own-checks test-check-handoff test-check-lef-compare
	$(if $(GRADE_SUFFIX),$(MAKE) check-lef-compare)
	$(SIGNOFF) --release --out build/signoff_release$(GRADE_SUFFIX)

# GRADE DESCRIPTION
# The sign-off command's description of a faster grade is design.json with the grade's period.
# designs/ holds the committed copy, which sign-off's rebuilt check holds to this one.
$(BUILD)/design.json: design.json $(GRADE_SETTINGS) scripts/grade_design.py
	@mkdir -p $(@D)
	python3 scripts/grade_design.py design.json $(GRADE_SETTINGS) $@

.PHONY: grade-design
grade-design: $(BUILD)/design.json
	@test -n "$(GRADE_SUFFIX)" || { echo "the standard grade is described by design.json itself"; exit 1; }
	mkdir -p designs
	cp $< designs/$(TARGET).json

# CORE RESET AT THE END OF A COMMAND
include scripts/reset_end.mk

# REVISION C OF THE THREE-READ DERIVATIVE
# COMMAND operation 3 (CLEAR), made as a metal-only change on mre3's base with spare cells. Its RTL
# and testbench are the derivative's copies with mre3/revc_rtl.patch and mre3/revc_tb.patch
# applied after the derivative's own patches, in build/mre3_revc.
ifeq ($(MRE3_TREE_RUN),1)
# IN THE DERIVATIVE'S TREE
# make -f Makefile -f mre3_revc.mk in build/mre3/tree, beside the block's rules with DESIGN=mre3,
# whose base layout is build/mre3.
REVC := build/mre3_revc
REVC_RTL_FILES = $(sort $(wildcard $(REVC)/rtl/*.v))

.PHONY: revc-synth revc-eco revc-gds revc-report revc-equiv revc-equiv-faults revc-check-route

# SYNTHESIS OF THE REVISION C RTL
# The equivalence reference, never placed.
revc-synth: $(REVC)/synth.v

$(REVC)/synth.stamp: FORCE
	$(call content_stamp,$(REVC_RTL_FILES) $(filter-out $(RTL),$(SYNTH_INPUTS)),READS=$(READS))

$(REVC)/synth.v: $(REVC)/synth.stamp
	$(SYNTHESIS) $(REVC) $(READS) $(REVC_RTL_FILES) > $(REVC)/logs/synth.log 2>&1
	@grep -A3 "design hierarchy" $(REVC)/synth_cells.rpt | grep cells

# METAL-ONLY ECO
# The change is made on spare gates of the base's final database; the changed nets are routed in
# a session of their own, where every other net is held, and spliced into the edited layout.
# The floorplan, feed points, chains and hold cell list stay the base's.
REVC_ECO_INPUTS := $(BUILD)/final.odb flow/eco_clear.tcl flow/eco_clear_route.tcl flow/eco_splice.py \
  flow/eco_clear_finish.tcl $(CONSTRAINTS) flow/kit.tcl flow/settings.tcl flow/setup.tcl
REVC_ECO_FILES := final.odb final.def eco_edit.odb eco_edit.def eco_routed.def eco_nets.txt eco_replaced.txt \
  eco_spares.txt eco_report.txt eco_drc.rpt eco_check_drc.rpt eco_antenna.rpt

revc-eco: $(REVC)/final.def

$(REVC)/eco.stamp: $(BUILD)/final.def FORCE
	$(call content_stamp,$(REVC_ECO_INPUTS))

$(REVC)/final.def: $(REVC)/eco.stamp
	rm -f $(addprefix $(REVC)/,$(REVC_ECO_FILES))
	ECO_BUILD=$(REVC) $(LAYOUT) flow/eco_clear.tcl > $(REVC)/logs/eco_edit.log 2>&1
	ECO_BUILD=$(REVC) $(LAYOUT) flow/eco_clear_route.tcl > $(REVC)/logs/eco_route.log 2>&1
	python3 flow/eco_splice.py $(REVC)/eco_edit.def $(REVC)/eco_routed.def $(REVC)/eco_nets.txt $@.tmp \
	  > $(REVC)/logs/eco_splice.log 2>&1
	mv $@.tmp $@
	ECO_BUILD=$(REVC) $(LAYOUT) flow/eco_clear_finish.tcl > $(REVC)/logs/eco_finish.log 2>&1
	cp $(BUILD)/floorplan.def $(BUILD)/power_sources.toml $(BUILD)/scan_chains.txt $(BUILD)/hold_cells.txt \
	  $(BUILD)/unscanned.txt $(REVC)/
	@touch $@
	@tail -4 $(REVC)/eco_report.txt

# LAYOUT STREAM
revc-gds: $(REVC)/final.gds

$(REVC)/final.gds: $(REVC)/final.def flow/gds.py
	FLOW_BUILD=$(REVC) python3 flow/gds.py > $(REVC)/logs/gds.log 2>&1
	@tail -1 $(REVC)/logs/gds.log

# REPORTS
# As the base's, with the ECO's own rule check in place of the routing stage's reports.
revc-report: $(REVC)/final_report.txt

$(REVC)/final_report.txt: $(REVC)/final.def $(CONSTRAINTS) $(FINAL_REPORTS)
	@for run in func:SS shift:SS func:FF shift:FF; do \
	  FLOW_BUILD=$(REVC) FLOW_MODE=$${run%:*} FLOW_CORNER=$${run#*:} $(LAYOUT) flow/report_final.tcl \
	    > $(REVC)/logs/report_$${run%:*}_$${run#*:}.log 2>&1 || exit 1; \
	done
	@for corner in SS TT FF; do \
	  FLOW_BUILD=$(REVC) FLOW_STAGE=final FLOW_CORNER=$$corner $(LAYOUT) flow/report_clock.tcl \
	    > $(REVC)/logs/report_clock_$$corner.log 2>&1 || exit 1; \
	done
	FLOW_BUILD=$(REVC) $(LAYOUT) flow/report_cells.tcl > $(REVC)/logs/report_cells.log 2>&1
	@{ for run in func_SS shift_SS func_FF shift_FF; do echo "$$run"; head -4 $(REVC)/final_timing_$$run.rpt; done; \
	   for corner in SS TT FF; do head -7 $(REVC)/final_clock_$$corner.rpt; done; \
	   cat $(REVC)/final_cells.rpt; \
	   echo "global route overflow: $$(cat $(REVC)/eco_congestion.rpt 2>/dev/null | wc -l) congestion report lines"; \
	   echo "router violations: $$(grep -ci 'violation type' $(REVC)/eco_check_drc.rpt)"; \
	   echo "antenna report lines: $$(cat $(REVC)/eco_antenna.rpt | wc -l)"; } > $@
	@cat $@

revc-check-route: $(REVC)/final_report.txt
	tclsh scripts/check_route.tcl $(REVC)/final_report.txt

# EQUIVALENCE
# The ECO's netlist against the revision C RTL, with scan held off.
revc-equiv: $(REVC)/final.def
	FLOW_BUILD=$(REVC) FLOW_STAGE=final $(LAYOUT) flow/write_netlist.tcl > $(REVC)/logs/write_netlist.log 2>&1
	$(EQUIVALENCE_RUN) $(REVC)/final.v $(REVC)/synth_stages build/equiv_mre3_revc $(REVC_RTL_FILES)

# The ECO's netlist and then copies with the faults of tests/faults/equiv_mre3_revc, in the ECO's
# spare gates and in the base far from them, each of which must fail the proof.
revc-equiv-faults: $(REVC)/final.def
	FLOW_BUILD=$(REVC) FLOW_STAGE=final $(LAYOUT) flow/write_netlist.tcl > $(REVC)/logs/write_netlist.log 2>&1
	$(EQUIVALENCE_FAULTS) $(REVC)/final.v $(REVC)/synth_stages build/equiv_faults_mre3_revc \
	  $(sort $(wildcard tests/faults/equiv_mre3_revc/*.fault)) -- $(REVC_RTL_FILES)

else
REVC := build/mre3_revc
REVC_CHECKS := build/checks_mre3_revc
REVC_DESIGN := $(REVC)/design.json
REVC_SIGNOFF := signoff run -j 7 signoff/mre3_revc.toml
REVC_RTL_SOURCES := $(MRE3_RTL_SOURCES) mre3/revc_rtl.patch
REVC_TB_SOURCES := $(MRE3_TB_SOURCES) mre3/revc_tb.patch

.PHONY: revc-sources revc-description revc-bench revc-mutants revc-coverage

# PATCHED COPIES
revc-sources: $(REVC)/rtl/mre.v $(REVC)/tb/mre_tb.sv $(REVC_DESIGN)

$(REVC)/rtl.stamp: FORCE
	$(call content_stamp,$(REVC_RTL_SOURCES))

$(REVC)/tb.stamp: FORCE
	$(call content_stamp,$(REVC_TB_SOURCES))

$(REVC)/rtl/mre.v: $(REVC)/rtl.stamp
	rm -rf $(REVC)/rtl && mkdir -p $(REVC)/rtl
	cp $(sort $(wildcard rtl/*.v)) $(REVC)/rtl/
	patch -s -p1 -d $(REVC) < eco/rtl.patch
	patch -s -p1 -d $(REVC) < mre3/rtl.patch
	patch -s -p1 -d $(REVC) < mre3/revc_rtl.patch

$(REVC)/tb/mre_tb.sv: $(REVC)/tb.stamp
	rm -rf $(REVC)/tb
	cp -r tb $(REVC)/tb
	patch -s -p1 -d $(REVC) < eco/tb.patch
	patch -s -p1 -d $(REVC) < mre3/tb.patch
	patch -s -p1 -d $(REVC) < mre3/revc_tb.patch

# SIGN-OFF DESCRIPTION
# designs/mre3_revc.json is the committed copy, which sign-off's rebuilt check holds to this one.
$(REVC_DESIGN): design.json scripts/mre3_design.py $(REVC)/rtl/mre.v $(REVC)/tb/mre_tb.sv
	python3 scripts/mre3_design.py design.json mre3/settings.tcl $(REVC) $@

revc-description: $(REVC_DESIGN)
	cp $(REVC_DESIGN) designs/mre3_revc.json

# BENCH, MUTANTS AND COVERAGE ON THE REVISION C RTL
revc-bench: revc-sources
	$(REVC_SIGNOFF) --only lock,design,bench --out build/signoff_bench_mre3_revc

revc-mutants: revc-sources
	$(REVC_SIGNOFF) --only lock,design,bench,mutants --out build/signoff_mutants_mre3_revc

revc-coverage: revc-sources
	$(REVC_SIGNOFF) --only lock,design,bench,coverage --out build/signoff_coverage_mre3_revc

# BAD CASES OF THE BENCH'S OWN TIMING CHECKS
# Each case of tests/cases/revc_bench_bad/cases.txt patches a copy of revision C's testbench so
# that one of the bench's own timing checks must fail. The run named there, by its plusargs
# joined with commas, must pass on the unpatched bench and fail on the copy with the message given.
REVC_BENCH_BAD := build/revc_bench_bad
REVC_BENCH_CASES := tests/cases/revc_bench_bad/cases.txt
REVC_BENCH_RUN = timeout -k 5 120 $(SIMULATION_ONE_THREAD) $(REVC)/rtl/*.v tb/macros/*.v tb/cells/*.v $(1) \
  --top mre_tb --timescale 1ns/1ps +$$(echo $(2) | sed 's/,/ +/g') +period_ns=$(REVC_PERIOD)
REVC_PERIOD = $(shell python3 -c "import json; print(json.load(open('$(REVC_DESIGN)'))['clocks'][0]['period_ns'])")

.PHONY: revc-test-bench-checks

revc-test-bench-checks: revc-sources
	rm -rf $(REVC_BENCH_BAD) && mkdir -p $(REVC_BENCH_BAD)
	@for run in $$(grep -v '^#' $(REVC_BENCH_CASES) | awk '{ print $$2 }' | sort -u); do \
	  $(call REVC_BENCH_RUN,$(REVC)/tb/mre_tb.sv,$$run) > $(REVC_BENCH_BAD)/$$run.log 2>&1; \
	  if [ $$? -ne 0 ] || [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $(REVC_BENCH_BAD)/$$run.log | tail -1)" != "BENCH PASS" ]; then \
	    echo "FAIL  run $$run fails on the unpatched bench ($(REVC_BENCH_BAD)/$$run.log)"; exit 1; fi; \
	done
	@grep -v '^#' $(REVC_BENCH_CASES) | while read -r name run message; do \
	  mkdir -p $(REVC_BENCH_BAD)/$$name/tb && cp $(REVC)/tb/mre_tb.sv $(REVC_BENCH_BAD)/$$name/tb/; \
	  patch -s -p1 -d $(REVC_BENCH_BAD)/$$name < tests/cases/revc_bench_bad/$$name.patch || exit 1; \
	  $(call REVC_BENCH_RUN,$(REVC_BENCH_BAD)/$$name/tb/mre_tb.sv,$$run) > $(REVC_BENCH_BAD)/$$name/$$run.log 2>&1; \
	  if grep -q '^BENCH FAIL$$' $(REVC_BENCH_BAD)/$$name/$$run.log && grep -qF -- "$$message" $(REVC_BENCH_BAD)/$$name/$$run.log; then \
	    echo "PASS  $$name: $$(grep -F -m1 -- "$$message" $(REVC_BENCH_BAD)/$$name/$$run.log)"; \
	  else \
	    echo "FAIL  $$name: run $$run did not fail with '$$message'"; exit 1; \
	  fi; \
	done

# FLOW IN THE TREE
# The revision C rules above run in the derivative's tree beside the block's, and the own checks
# take revision C's layout, RTL and output folders from these settings.
REVC_SETTINGS := CHECK_BUILD=$(REVC) CHECKS=$(REVC_CHECKS) CHECK_RTL=$(REVC)/rtl \
  SIGNOFF_IR=build/signoff_full_mre3_revc/ir HANDOFF_CHECK=build/handoff_check_mre3_revc \
  BENCH_PHASES=build/bench_phases_mre3_revc BENCH_DESIGN=$(REVC_DESIGN)
REVC_MAKE := $(MRE3_MAKE) -f Makefile -f mre3_revc.mk $(REVC_SETTINGS)

.PHONY: revc-layout revc-equiv revc-equiv-faults revc-own-checks revc-test-own-checks signoff-revision-c \
  revc-signoff-command revc-handoff revc-release-steps revc-ci

# The base must be laid out to the end of its timing ECO stage, whose database is its final one.
revc-layout: mre3-tree revc-sources
	cmp -s $(MRE3)/final.def $(MRE3)/eco.def || $(MAKE) READS=3 layout
	+$(REVC_MAKE) revc-synth revc-eco revc-gds revc-report

revc-equiv: revc-layout
	+$(REVC_MAKE) revc-equiv

revc-equiv-faults: revc-layout
	+$(REVC_MAKE) revc-equiv-faults

revc-signoff-command: revc-sources
	$(REVC_SIGNOFF) $(SIGNOFF_RECORD) --out build/signoff_full_mre3_revc

# OWN CHECKS ON REVISION C
# The block's own checks and the BIST fail map on revision C's layout and final netlist.
revc-own-checks: revc-layout
	+$(REVC_MAKE) own-checks
	$(MAKE) READS=3 MRE3_CHECKS=$(REVC_CHECKS) 'MRE3_MAKE=$(REVC_MAKE)' check-bist-map-netlist

revc-test-own-checks: revc-layout
	+$(REVC_MAKE) test-own-checks

# SIGN-OFF OF REVISION C
signoff-revision-c: revc-layout
	$(MAKE) READS=3 revc-signoff-command
	$(MAKE) READS=3 revc-own-checks
	+$(REVC_MAKE) reset-end

# HAND-OFF VIEWS OF REVISION C
# The base's set, built and checked in the same way from revision C's layout, with the drop maps
# of its sign-off and own checks. Its abstract must equal the base's, since the change keeps every
# pin and leaves the layers that the abstract blocks as they are.
revc-handoff: revc-layout
	+$(REVC_MAKE) FLOW_BUILD=$(REVC) handoff check-handoff test-check-handoff handoff-reports
	+$(REVC_MAKE) FLOW_BUILD=$(REVC) check-lef-compare LEF_REFERENCE=$(MRE3)/handoff/mre3.lef \
	  LEF_OTHER=$(REVC)/handoff/mre3.lef

# MASKS OF THE CHANGE
# The layers on which revision C's signal wiring and vias differ from the base's, with the count
# of shapes added and removed on each. The components and supply nets must be the base's, and so
# must every layer above M4. The bad case moves one M5 segment.
REVC_MASKS := build/handoff_check_mre3_revc/masks
REVC_MASK_CHANGES := python3 scripts/mask_changes.py $(MRE3)/final.def
REVC_MASK_LAYERS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef M1 V1 M2 V2 M3 V3 M4

.PHONY: revc-mask-changes test-revc-mask-changes
revc-mask-changes:
	@mkdir -p $(REVC_MASKS)
	$(RUN_CHECK) $(REVC_MASKS)/mask_changes.log $(REVC_MASK_CHANGES) $(REVC)/final.def $(REVC_MASK_LAYERS)

test-revc-mask-changes:
	@mkdir -p $(REVC_MASKS)
	sed -f tests/cases/mask_changes_bad/edit.sed $(REVC)/final.def > $(REVC_MASKS)/bad.def
	! $(RUN_CHECK) $(REVC_MASKS)/bad.log $(REVC_MASK_CHANGES) $(REVC_MASKS)/bad.def $(REVC_MASK_LAYERS)
	@grep '^FAIL  every changed layer' $(REVC_MASKS)/bad.log && rm $(REVC_MASKS)/bad.def

# After signoff-revision-c, which make signoff READS=3 runs, and after the base's views.
revc-release-steps:
	+$(REVC_MAKE) revc-check-route revc-equiv bench-phases
	$(MAKE) READS=3 revc-test-own-checks revc-test-bench-checks
	$(MAKE) READS=3 revc-handoff revc-mask-changes test-revc-mask-changes

# CONTINUOUS INTEGRATION
# Revision C's bench and the end-of-command reset bench with its bad case on its RTL, its ECO on the
# base's routed layout with the routed-flow gate, and the equivalence proof of its netlist.
revc-ci: revc-sources
	$(REVC_SIGNOFF) --only lock,design,bench --out build/signoff_ci_mre3_revc
	$(MAKE) READS=3 revc-test-bench-checks
	+$(REVC_MAKE) reset-end test-reset-end
	$(MAKE) READS=3 revc-layout
	+$(REVC_MAKE) revc-check-route revc-equiv
endif

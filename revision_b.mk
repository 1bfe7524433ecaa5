# REVISION B
# The ERASED register, added by a functional ECO on the grade's routed revision A layout.
# Revision A's RTL and testbench stay as released, and eco/ holds the changes as patches that
# are applied to copies in the revision B build folder.
REVB_TARGET := $(TARGET)_revb
REVB_BUILD := build/$(REVB_TARGET)
REVB_CHECKS := build/checks$(GRADE_SUFFIX)_revb
REVB_RTL_FILES := $(REVB_BUILD)/rtl_files.txt
REVB_TESTBENCH := $(REVB_BUILD)/tb/mre_tb.sv
REVB_DESIGN := $(REVB_BUILD)/design.json
REVB_COMMON := build/revb/mre_revb.common.toml
REVB_SIGNOFF := signoff run -j $(SIGNOFF_CORES) signoff/$(REVB_TARGET).toml

# The project's own checks, the hand-off views and the bench at several phases take revision B's
# layout, patched RTL and output folders from these settings.
REVB_SETTINGS := CHECK_BUILD=$(REVB_BUILD) CHECKS=$(REVB_CHECKS) CHECK_RTL=$(REVB_BUILD)/rtl \
  SIGNOFF_IR=build/signoff_full$(GRADE_SUFFIX)_revb/ir FLOW_BUILD=$(REVB_BUILD) \
  HANDOFF_CHECK=build/handoff_check$(GRADE_SUFFIX)_revb HANDOFF_SCAN_CHAINS=views/$(REVB_TARGET).scan_chains.txt \
  BENCH_PHASES=build/bench_phases_revb BENCH_DESIGN=$(REVB_DESIGN) BENCH_PAIRS=tests/cases/bench_phases_revb.txt

.PHONY: revb-sources revb-synth revb-eco revb-gds revb-report revb-check-route revb-equiv revb-bench \
  revb-description revb-scan-description signoff-revision-b release-revision-b ci-revision-b

# PATCHED COPIES
revb-sources: $(REVB_DESIGN) $(REVB_COMMON)

$(REVB_BUILD)/rtl.stamp: FORCE
	$(call content_stamp,$(RTL) eco/rtl.patch)

$(REVB_RTL_FILES): $(REVB_BUILD)/rtl.stamp
	rm -rf $(REVB_BUILD)/rtl && mkdir -p $(REVB_BUILD)/rtl
	cp $(RTL) $(REVB_BUILD)/rtl/
	patch -s -p1 -d $(REVB_BUILD) < eco/rtl.patch
	LC_ALL=C ls $(REVB_BUILD)/rtl/*.v > $@

$(REVB_BUILD)/tb.stamp: FORCE
	$(call content_stamp,tb/mre_tb.sv eco/tb.patch)

$(REVB_TESTBENCH): $(REVB_BUILD)/tb.stamp
	rm -rf $(REVB_BUILD)/tb && mkdir -p $(REVB_BUILD)/tb
	cp tb/mre_tb.sv $@
	patch -s -p1 -d $(REVB_BUILD) < eco/tb.patch

# DESCRIPTIONS FOR SIGN-OFF
# designs/ and signoff/ hold the committed copies, which sign-off's rebuilt check holds to these.
$(REVB_DESIGN): design.json $(GRADE_SETTINGS) scripts/revb_design.py $(REVB_RTL_FILES) $(REVB_TESTBENCH)
	python3 scripts/revb_design.py design.json $(GRADE_SETTINGS) $(REVB_BUILD) $@

$(REVB_COMMON): signoff/mre.common.toml signoff/mre_revb.entries.toml scripts/revb_common.py
	@mkdir -p $(@D)
	python3 scripts/revb_common.py signoff/mre.common.toml signoff/mre_revb.entries.toml $@

revb-description: $(REVB_DESIGN) $(REVB_COMMON)
	mkdir -p designs
	cp $(REVB_DESIGN) designs/$(REVB_TARGET).json
	cp $(REVB_COMMON) signoff/mre_revb.common.toml

# SYNTHESIS OF THE PATCHED RTL
# The reference for equivalence and the source of the new registers' names, never placed.
revb-synth: $(REVB_BUILD)/synth.v

$(REVB_BUILD)/synth.stamp: $(REVB_RTL_FILES) FORCE
	$(call content_stamp,$$(cat $(REVB_RTL_FILES)) $(filter-out $(RTL),$(SYNTH_INPUTS)),READS=$(READS))

$(REVB_BUILD)/synth.v: $(REVB_BUILD)/synth.stamp
	$(SYNTHESIS) $(REVB_BUILD) $(READS) $$(cat $(REVB_RTL_FILES)) > $(REVB_BUILD)/logs/synth.log 2>&1
	@grep -A3 "design hierarchy" $(REVB_BUILD)/synth_cells.rpt | grep cells

# ECO
# The script reads revision A's routed database and writes revision B's layout, chain description
# and hold cell list. The floorplan and the bump feed points stay revision A's, and the own checks
# find them in the revision B folder.
ECO_INPUTS := $(BUILD)/final.odb $(REVB_BUILD)/synth.v flow/eco_erased.tcl $(CONSTRAINTS) flow/kit.tcl \
  flow/settings.tcl flow/setup.tcl

revb-eco: $(REVB_BUILD)/final.def

$(REVB_BUILD)/eco.stamp: $(BUILD)/final.def $(REVB_BUILD)/synth.v FORCE
	$(call content_stamp,$(ECO_INPUTS))

$(REVB_BUILD)/final.def: $(REVB_BUILD)/eco.stamp
	rm -f $(REVB_BUILD)/final.odb $(REVB_BUILD)/final.def $(REVB_BUILD)/scan_chains.txt $(REVB_BUILD)/hold_cells.txt \
	  $(REVB_BUILD)/eco_report.txt $(REVB_BUILD)/eco_*.rpt
	FLOW_BUILD=$(BUILD) ECO_BUILD=$(REVB_BUILD) $(LAYOUT) flow/eco_erased.tcl > $(REVB_BUILD)/logs/eco.log 2>&1
	cp $(BUILD)/floorplan.def $(BUILD)/power_sources.toml $(REVB_BUILD)/
	@for file in final.odb final.def scan_chains.txt hold_cells.txt eco_report.txt eco_drc.rpt eco_antenna.rpt; do \
	  test -f $(REVB_BUILD)/$$file || { echo "the ECO wrote no $(REVB_BUILD)/$$file"; exit 1; }; done
	@touch $@
	@cat $(REVB_BUILD)/eco_report.txt

# LAYOUT STREAM
revb-gds: $(REVB_BUILD)/final.gds

$(REVB_BUILD)/final.gds: $(REVB_BUILD)/final.def flow/gds.py
	FLOW_BUILD=$(REVB_BUILD) python3 flow/gds.py > $(REVB_BUILD)/logs/gds.log 2>&1
	@tail -1 $(REVB_BUILD)/logs/gds.log

# REPORTS
# As revision A's, with the ECO's own router reports in place of the routing stage's. A missing
# congestion report means no overflow, as in revision A.
revb-report: $(REVB_BUILD)/final_report.txt

$(REVB_BUILD)/final_report.txt: $(REVB_BUILD)/final.def $(CONSTRAINTS) $(FINAL_REPORTS)
	@for run in func:SS shift:SS func:FF shift:FF; do \
	  FLOW_BUILD=$(REVB_BUILD) FLOW_MODE=$${run%:*} FLOW_CORNER=$${run#*:} $(LAYOUT) flow/report_final.tcl \
	    > $(REVB_BUILD)/logs/report_$${run%:*}_$${run#*:}.log 2>&1 || exit 1; \
	done
	@for corner in SS TT FF; do \
	  FLOW_BUILD=$(REVB_BUILD) FLOW_STAGE=final FLOW_CORNER=$$corner $(LAYOUT) flow/report_clock.tcl \
	    > $(REVB_BUILD)/logs/report_clock_$$corner.log 2>&1 || exit 1; \
	done
	FLOW_BUILD=$(REVB_BUILD) $(LAYOUT) flow/report_cells.tcl > $(REVB_BUILD)/logs/report_cells.log 2>&1
	@{ for run in func_SS shift_SS func_FF shift_FF; do echo "$$run"; head -4 $(REVB_BUILD)/final_timing_$$run.rpt; done; \
	   for corner in SS TT FF; do head -7 $(REVB_BUILD)/final_clock_$$corner.rpt; done; \
	   cat $(REVB_BUILD)/final_cells.rpt; \
	   echo "global route overflow: $$(cat $(REVB_BUILD)/eco_congestion.rpt 2>/dev/null | wc -l) congestion report lines"; \
	   echo "router violations: $$(grep -ci 'violation type' $(REVB_BUILD)/eco_drc.rpt)"; \
	   echo "antenna report lines: $$(cat $(REVB_BUILD)/eco_antenna.rpt | wc -l)"; } > $@
	@cat $@

revb-check-route: $(REVB_BUILD)/final_report.txt
	tclsh scripts/check_route.tcl $(REVB_BUILD)/final_report.txt

# EQUIVALENCE
# Revision B's final netlist against the patched RTL, scan held off. A miss fails here unless
# signoff/pending lists it under revb_flow_equivalence.
revb-equiv: $(REVB_BUILD)/final.def
	FLOW_BUILD=$(REVB_BUILD) FLOW_STAGE=final $(LAYOUT) flow/write_netlist.tcl > $(REVB_BUILD)/logs/write_netlist.log 2>&1
	$(EQUIVALENCE_RUN) $(REVB_BUILD)/final.v $(REVB_BUILD)/synth_stages build/equiv$(GRADE_SUFFIX)_revb $$(cat $(REVB_RTL_FILES)) || \
	  { grep -q '^revb_flow_equivalence ' signoff/pending && echo "listed miss: revb_flow_equivalence"; }

# BENCH
revb-bench: revb-sources
	$(REVB_SIGNOFF) --only lock,design,bench --out build/signoff_bench$(GRADE_SUFFIX)_revb

# SCAN CHAIN DESCRIPTION
# The committed copy follows the ECO; sign-off's rebuilt check holds the two equal.
revb-scan-description: $(REVB_BUILD)/final.def
	cp $(REVB_BUILD)/scan_chains.txt views/$(REVB_TARGET).scan_chains.txt

# SIGN-OFF
# SIGNOFF_RECORD=--record on the make line writes the run's figures to runs/signoff.csv.
signoff-revision-b: $(REVB_BUILD)/final.gds $(REVB_BUILD)/final_report.txt revb-sources
	$(REVB_SIGNOFF) $(SIGNOFF_RECORD) --out build/signoff_full$(GRADE_SUFFIX)_revb
	$(MAKE) $(REVB_SETTINGS) own-checks
	$(MAKE) $(REVB_SETTINGS) reset-end

# REVISION A AS RELEASED
# Release 1.2's verdict on revision A stands only while make rebuilds the same layouts. The GDS
# is compared with its write dates read as zero, since the stream writer dates every header.
REVISION_A := build/revision_a$(GRADE_SUFFIX)

.PHONY: check-revision-a test-check-revision-a

check-revision-a:
	@mkdir -p $(REVISION_A)
	grep ' $(BUILD)/' views/revision_a.digests > $(REVISION_A)/released.digests
	$(RUN_CHECK) $(REVISION_A)/digests.log python3 scripts/layout_digest.py $(REVISION_A)/released.digests

# A DEF with one line more must fail.
test-check-revision-a:
	@mkdir -p $(REVISION_A)/bad
	cp $(BUILD)/final.def $(REVISION_A)/bad/final.def
	echo "# one line more" >> $(REVISION_A)/bad/final.def
	grep ' $(BUILD)/final.def' views/revision_a.digests | sed 's# $(BUILD)/# $(REVISION_A)/bad/#' > $(REVISION_A)/bad/released.digests
	! $(RUN_CHECK) $(REVISION_A)/bad/digests.log python3 scripts/layout_digest.py $(REVISION_A)/bad/released.digests
	@$(call EXPECT_FAILURE,$(REVISION_A)/bad/digests.log)

# RELEASE
# Revision A's abstract of the same grade is the reference for revision B's, which must not
# differ. The bench at every pair of periods and offsets runs once, with the standard grade, on
# each revision's RTL and testbench. The md5 sums of revision A's layout are printed for a
# comparison with the released ones.
release-revision-b:
	$(MAKE) handoff
	$(MAKE) $(REVB_SETTINGS) handoff check-handoff handoff-reports
	$(MAKE) $(REVB_SETTINGS) check-lef-compare LEF_REFERENCE=$(BUILD)/handoff/mre.lef LEF_OTHER=$(REVB_BUILD)/handoff/mre.lef
	$(if $(GRADE_SUFFIX),,$(MAKE) bench-phases test-bench-phases)
	$(if $(GRADE_SUFFIX),,$(MAKE) $(REVB_SETTINGS) bench-phases test-bench-phases)
	$(MAKE) test-check-floorplan test-check-route
	$(MAKE) $(REVB_SETTINGS) test-own-checks test-check-handoff test-check-lef-compare LEF_REFERENCE=$(REVB_BUILD)/handoff/mre.lef
	$(if $(GRADE_SUFFIX),$(MAKE) revb-lef-compare-grades)
	$(MAKE) test-check-revision-a
	$(MAKE) check-revision-a || $(MAKE) signoff-revision-a
	$(REVB_SIGNOFF) --release --out build/signoff_release$(GRADE_SUFFIX)_revb

# ABSTRACTS OF TWO GRADES
# A faster grade's revision B abstract against the standard grade's, whose release runs beside it
# and writes its views first, so this waits for them for up to 20 minutes.
.PHONY: revb-lef-compare-grades
revb-lef-compare-grades:
	@for wait in $$(seq 40); do test -f build/mre_revb/handoff/mre.lef && break; sleep 30; done
	$(MAKE) $(REVB_SETTINGS) HANDOFF_CHECK=build/handoff_check_grades_revb check-lef-compare \
	  LEF_REFERENCE=build/mre_revb/handoff/mre.lef LEF_OTHER=$(REVB_BUILD)/handoff/mre.lef

# CONTINUOUS INTEGRATION
# After the grade's revision A flow: revision B's bench and the end-of-command reset bench with its
# bad case on the patched RTL, the ECO through detailed routing with its router and slack gate, and
# the equivalence proof against the patched RTL.
ci-revision-b: revb-bench
	$(MAKE) $(REVB_SETTINGS) reset-end test-reset-end
	$(MAKE) revb-check-route revb-equiv

# OWN CLOCK CHECK
# On revision B's layout alone, as the release reads it on every released layout.
.PHONY: revb-check-clocks
revb-check-clocks:
	$(MAKE) $(REVB_SETTINGS) check-clocks

# HAND-OFF VIEWS AND POWER OF THE RELEASED LAYOUT
# The views and their check, and sign-off's power check alone, on revision B's layout as it stands.
.PHONY: revb-handoff revb-power
revb-handoff:
	$(MAKE) $(REVB_SETTINGS) handoff check-handoff

revb-power: revb-sources
	$(REVB_SIGNOFF) --only power --out build/signoff_power$(GRADE_SUFFIX)_revb

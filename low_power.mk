# LOW-POWER LAYOUT OF REVISION B
# LEVEL=mre_low_power on the make line selects the level: revision B's function, ID and top mre at
# the 1.40 GHz grade, in revision A's outline, pins, macro places, grid and bumps, laid out anew from
# synthesis. Revisions A and B build from files that stay as released, so the level is made in a
# tree of its own, build/mre_low_power/tree:
#   - rtl/ is revision A's RTL with eco/rtl.patch and then low_power/rtl.patch (register clock gating);
#   - the testbench is revision B's, tb/mre_tb.sv with eco/tb.patch, and the own checks take tb/ as it is;
#   - the make files, flow/, tools/, scripts/ and constraints/ are copies with low_power/flow.patch
#     (the clock muxes in the middle of the logic strip, the tree's slew target, the register clock
#     gates at the centre of their flops, a sizing stage after routing, and the level's output folders);
#   - build/, views/, tests/, signoff/, designs/, model/, doc/, tb/ and low_power/ lead back to the
#     repository's.
# The block's own make rules then run in the tree with DESIGN=mre and the target name mre_low_power.
# The sign-off command runs in the repository, whose lock it checks, on signoff/mre_low_power.toml.
LOW_POWER := build/mre_low_power
LOW_POWER_TREE := $(LOW_POWER)/tree
LOW_POWER_CHECKS := $(LOW_POWER)/checks
LOW_POWER_DESIGN := $(LOW_POWER)/design.json
LOW_POWER_COMMON := $(LOW_POWER)/mre_revb.common.toml
LOW_POWER_SIGNOFF := signoff run -j 7 signoff/mre_low_power.toml
LOW_POWER_TREE_FILES := Makefile project.mk handoff.mk revision_b.mk \
  $(sort $(wildcard flow/* tools/* scripts/* constraints/*))
LOW_POWER_TREE_SOURCES := $(LOW_POWER_TREE_FILES) low_power/flow.patch
LOW_POWER_RTL_SOURCES := $(sort $(wildcard rtl/*.v)) eco/rtl.patch low_power/rtl.patch
LOW_POWER_TB_SOURCES := tb/mre_tb.sv eco/tb.patch
LOW_POWER_LINKS := views tests signoff designs model doc tb low_power
LOW_POWER_SETTINGS := LOW_POWER_TREE_RUN=1 DESIGN=mre TARGET=mre_low_power READS=5 GRADE=standard \
  CHECKS=$(LOW_POWER_CHECKS) CHECK_RTL=$(LOW_POWER)/rtl SIGNOFF_IR=build/signoff_full_mre_low_power/ir \
  HANDOFF_CHECK=$(LOW_POWER)/handoff_check CLOSURE=$(LOW_POWER)/closure \
  BENCH_PHASES=$(LOW_POWER)/bench_phases BENCH_DESIGN=$(LOW_POWER_DESIGN) BENCH_PAIRS=tests/cases/bench_phases_revb.txt
LOW_POWER_MAKE := $(MAKE) --no-print-directory -C $(LOW_POWER_TREE) $(LOW_POWER_SETTINGS)

$(if $(filter standard,$(GRADE)),,$(error the low-power layout has the 1.40 GHz grade alone; GRADE=$(GRADE) is not built))
$(if $(filter 5,$(READS)),,$(error the low-power layout holds five reads; READS=$(READS) is not built))

define content_stamp
	@mkdir -p $(@D)/logs
	@{ md5sum $(1); echo "$(2)"; } | cmp -s - $@ || { md5sum $(1); echo "$(2)"; } > $@
endef

.PHONY: FORCE low-power-tree
.DELETE_ON_ERROR:

# THE TREE
# Each part is made again only when the content of a file that it copies or patches changes.
low-power-tree: $(LOW_POWER_TREE)/Makefile $(LOW_POWER)/rtl/mre.v $(LOW_POWER)/tb/mre_tb.sv $(LOW_POWER_DESIGN) \
  $(LOW_POWER_COMMON)

$(LOW_POWER)/tree.stamp: FORCE
	$(call content_stamp,$(LOW_POWER_TREE_SOURCES))

$(LOW_POWER)/rtl.stamp: FORCE
	$(call content_stamp,$(LOW_POWER_RTL_SOURCES))

$(LOW_POWER)/tb.stamp: FORCE
	$(call content_stamp,$(LOW_POWER_TB_SOURCES))

$(LOW_POWER_TREE)/Makefile: $(LOW_POWER)/tree.stamp
	rm -rf $(LOW_POWER_TREE)
	mkdir -p $(LOW_POWER_TREE)
	cp --parents $(LOW_POWER_TREE_FILES) $(LOW_POWER_TREE)/
	patch -s --no-backup-if-mismatch -p1 -d $(LOW_POWER_TREE) < low_power/flow.patch
	ln -s ../rtl $(LOW_POWER_TREE)/rtl
	ln -s ../.. $(LOW_POWER_TREE)/build
	for link in $(LOW_POWER_LINKS); do ln -s $(CURDIR)/$$link $(LOW_POWER_TREE)/$$link; done
	@test -f $@ && echo "mre_low_power: tree made in $(LOW_POWER_TREE)"

# The level's own patch goes on after revision B's, in the same copy.
$(LOW_POWER)/rtl/mre.v: $(LOW_POWER)/rtl.stamp
	rm -rf $(LOW_POWER)/rtl && mkdir -p $(LOW_POWER)/rtl
	cp $(sort $(wildcard rtl/*.v)) $(LOW_POWER)/rtl/
	patch -s -p1 -d $(LOW_POWER) < eco/rtl.patch
	patch -s -p1 -d $(LOW_POWER) < low_power/rtl.patch

$(LOW_POWER)/tb/mre_tb.sv: $(LOW_POWER)/tb.stamp
	rm -rf $(LOW_POWER)/tb && mkdir -p $(LOW_POWER)/tb
	cp tb/mre_tb.sv $@
	patch -s -p1 -d $(LOW_POWER) < eco/tb.patch

# SIGN-OFF DESCRIPTIONS
# Revision B's, with the RTL files of the level's copy. designs/ and signoff/ hold the committed
# copies, which sign-off's rebuilt check holds to these.
$(LOW_POWER_DESIGN): design.json flow/grade_standard.tcl scripts/revb_design.py $(LOW_POWER)/rtl/mre.v \
  $(LOW_POWER)/tb/mre_tb.sv
	python3 scripts/revb_design.py design.json flow/grade_standard.tcl $(LOW_POWER) $@

$(LOW_POWER_COMMON): signoff/mre.common.toml signoff/mre_revb.entries.toml scripts/revb_common.py
	@mkdir -p $(@D)
	python3 scripts/revb_common.py signoff/mre.common.toml signoff/mre_revb.entries.toml $@

.PHONY: description
description: $(LOW_POWER_DESIGN)
	cp $(LOW_POWER_DESIGN) designs/mre_low_power.json

# THE BLOCK'S RULES IN THE TREE
LOW_POWER_OWN_CHECKS := clocks cells scan shift-sim xprop shift-ir latency bist-netlist outline false-paths
LOW_POWER_TREE_GOALS := synth floorplan place cts route size eco gds report timing image final-image check-floorplan \
  test-check-floorplan check-route test-check-route equiv \
  $(addprefix check-,$(LOW_POWER_OWN_CHECKS)) $(addprefix test-check-,$(LOW_POWER_OWN_CHECKS) clock-slew) test-ir-report \
  handoff check-handoff test-check-handoff handoff-reports closure-report scan-description doc-image ir-report \
  bench-phases test-bench-phases reset-end test-reset-end
.PHONY: $(LOW_POWER_TREE_GOALS)
$(LOW_POWER_TREE_GOALS): low-power-tree
	+$(LOW_POWER_MAKE) $@

# SIGN-OFF GROUPS
# From the repository, since the lock check reads the repository's locked files.
.PHONY: bench mutants coverage early signoff signoff-command own-checks test-own-checks layout release ci
bench: low-power-tree
	$(LOW_POWER_SIGNOFF) --only lock,design,bench --out build/signoff_bench_mre_low_power

mutants: low-power-tree
	$(LOW_POWER_SIGNOFF) --only lock,design,bench,mutants --out build/signoff_mutants_mre_low_power

coverage: low-power-tree
	$(LOW_POWER_SIGNOFF) --only lock,design,bench,coverage --out build/signoff_coverage_mre_low_power

early: low-power-tree
	+$(LOW_POWER_MAKE) place
	$(LOW_POWER_SIGNOFF) --early $(LOW_POWER)/place.def --out build/signoff_early_mre_low_power

# LAYOUT
# The flow to GDS, with the timing ECO where the sized design still misses, as for revision A.
# The own clock check then reads the final layout at SS in both modes, where the tree is built to
# its slew target and reads highest, and fails the layout where it fails. The other corners run
# with the own checks. Placement parasitics read far above the routed tree, so no earlier stage
# can serve as this gate.
layout: low-power-tree
	+$(LOW_POWER_MAKE) gds report
	tclsh scripts/check_route.tcl $(LOW_POWER)/final_report.txt > /dev/null || $(LOW_POWER_MAKE) eco gds report
	+$(LOW_POWER_MAKE) check-clocks CLOCK_RUNS="func_SS shift_SS"

# The release passes SIGNOFF_RECORD=--record, so that the run writes its figures to runs/signoff.csv.
signoff-command: low-power-tree
	$(LOW_POWER_SIGNOFF) $(SIGNOFF_RECORD) --out build/signoff_full_mre_low_power

# OWN CHECKS
own-checks: low-power-tree
	+$(LOW_POWER_MAKE) own-checks

test-own-checks: low-power-tree
	+$(LOW_POWER_MAKE) test-own-checks

# SIGN-OFF
signoff: layout
	$(MAKE) LEVEL=mre_low_power signoff-command
	$(MAKE) LEVEL=mre_low_power own-checks
	+$(LOW_POWER_MAKE) reset-end

# RELEASE
# Every other released layout is built again in the background from the start, its 12 digests
# are compared with those signed off with the core reset mend, and revision B's hand-off views are built from its layout, whose
# abstract is the reference for the level's. Beside it run the level's sign-off and release steps,
# and last its release bars.
.PHONY: release-steps abstract-against-revision-b
release:
	@mkdir -p build/released_layouts
	{ $(MAKE) LEVEL= READS=3 released-layouts-digests test-released-layouts-digests && \
	  $(MAKE) LEVEL= READS=5 GRADE=standard revb-handoff; } > build/released_layouts/release.log 2>&1 & layouts=$$!; \
	$(MAKE) LEVEL=mre_low_power SIGNOFF_RECORD=--record release-steps; status=$$?; \
	wait $$layouts || { echo "released layouts: FAIL, see build/released_layouts"; status=1; }; \
	tail -n 30 build/released_layouts/release.log; exit $$status
	$(MAKE) LEVEL=mre_low_power abstract-against-revision-b
	$(LOW_POWER_SIGNOFF) --release --out build/signoff_release_mre_low_power

release-steps: signoff
	+$(LOW_POWER_MAKE) check-floorplan test-check-floorplan test-check-route equiv
	+$(LOW_POWER_MAKE) handoff check-handoff test-check-handoff handoff-reports closure-report doc-image
	$(MAKE) LEVEL=mre_low_power early test-own-checks
	$(MAKE) LEVEL=mre_low_power lp-equiv-rtl test-lp-equiv-rtl lp-gating-assertions test-lp-gating-assertions

abstract-against-revision-b:
	+$(LOW_POWER_MAKE) check-lef-compare test-check-lef-compare LEF_REFERENCE=build/mre_revb/handoff/mre.lef \
	  LEF_OTHER=$(LOW_POWER)/handoff/mre.lef

# CONTINUOUS INTEGRATION
# The bench and the end-of-command reset bench with its bad case on the level's RTL, the gating
# checks with their bad cases, then its flow through detailed routing with the floorplan check and
# the early sign-off on its placement, the routed-flow gate, and the equivalence proof of its
# netlist.
ci: low-power-tree
	$(LOW_POWER_SIGNOFF) --only lock,design,bench --out build/signoff_ci_mre_low_power
	+$(LOW_POWER_MAKE) reset-end test-reset-end
	$(MAKE) LEVEL=mre_low_power lp-equiv-rtl test-lp-equiv-rtl lp-gating-assertions test-lp-gating-assertions
	+$(LOW_POWER_MAKE) synth floorplan place timing check-floorplan test-check-floorplan
	$(LOW_POWER_SIGNOFF) --early $(LOW_POWER)/place.def --out build/signoff_early_mre_low_power
	$(MAKE) LEVEL=mre_low_power layout
	+$(LOW_POWER_MAKE) check-route test-check-route equiv

# GATING CHECKS
include low_power/checks.mk

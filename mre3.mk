# THREE-READ DERIVATIVE
# READS=3 on the make line selects mre3: the block at READS = 3 with revision B's function, built
# from scratch in its own outline at the 1.40 GHz grade. Revisions A and B build from files that
# stay as released, so the derivative is made in a tree of its own, build/mre3/tree:
#   - rtl/ is revision A's RTL with eco/rtl.patch and then mre3/rtl.patch (top mre3, READS = 3,
#     the scan group table for three reads);
#   - tb/ is the testbench, its own benches and models with eco/tb.patch and then mre3/tb.patch
#     (the case set at three reads, the top mre3, each command's N within READS, and checks of
#     ID and of read indices 3 and 4 added);
#   - the make files, flow/, tools/, scripts/ and constraints/ are copies with mre3/flow.patch
#     (the top's name in synthesis, equivalence and the hand-off views, and the floorplan check
#     held to the derivative's macro places, the clock slew check's bad input fitted to its tree,
#     and the layout picture doc/layout_mre3.png) and with mre3/settings.tcl in place of
#     flow/settings.tcl;
#   - build/, views/, tests/, signoff/, designs/, model/ and doc/ lead back to the repository's.
# The block's own make rules then run in the tree with DESIGN=mre3. The sign-off command runs in
# the repository, whose lock it checks, on signoff/mre3.toml.
MRE3 := build/mre3
MRE3_TREE := $(MRE3)/tree
MRE3_CHECKS := build/checks_mre3
MRE3_DESIGN := $(MRE3)/design.json
MRE3_SIGNOFF := signoff run -j 7 signoff/mre3.toml
MRE3_TREE_FILES := Makefile project.mk handoff.mk revision_b.mk mre3_revc.mk \
  $(sort $(wildcard flow/* tools/* scripts/* constraints/*))
MRE3_TREE_SOURCES := $(MRE3_TREE_FILES) mre3/flow.patch tools/mre3.patch mre3/settings.tcl
MRE3_RTL_SOURCES := $(sort $(wildcard rtl/*.v)) eco/rtl.patch mre3/rtl.patch
MRE3_TB_SOURCES := $(shell find tb -type f ! -name pending | LC_ALL=C sort) eco/tb.patch mre3/tb.patch
MRE3_LINKS := views tests signoff designs model doc
MRE3_SETTINGS := MRE3_TREE_RUN=1 DESIGN=mre3 READS=3 GRADE=standard CHECKS=$(MRE3_CHECKS) CHECK_RTL=$(MRE3)/rtl \
  SIGNOFF_IR=build/signoff_full_mre3/ir HANDOFF_CHECK=build/handoff_check_mre3 \
  BENCH_PHASES=build/bench_phases_mre3 BENCH_DESIGN=$(MRE3_DESIGN) BENCH_PAIRS=tests/cases/bench_phases_mre3.txt
MRE3_MAKE := $(MAKE) --no-print-directory -C $(MRE3_TREE) $(MRE3_SETTINGS)

$(if $(filter standard,$(GRADE)),,$(error the three-read derivative mre3 has the 1.40 GHz grade alone; GRADE=$(GRADE) is not built))

define content_stamp
	@mkdir -p $(@D)/logs
	@{ md5sum $(1); echo "$(2)"; } | cmp -s - $@ || { md5sum $(1); echo "$(2)"; } > $@
endef

.PHONY: FORCE mre3-tree
.DELETE_ON_ERROR:

# THE TREE
# Each part is made again only when the content of a file that it copies or patches changes, so
# that a change to the make files leaves the RTL and testbench copies that a run may be reading.
mre3-tree: $(MRE3_TREE)/Makefile $(MRE3)/rtl/mre.v $(MRE3)/tb/mre_tb.sv $(MRE3_DESIGN)

$(MRE3)/tree.stamp: FORCE
	$(call content_stamp,$(MRE3_TREE_SOURCES))

$(MRE3)/rtl.stamp: FORCE
	$(call content_stamp,$(MRE3_RTL_SOURCES))

$(MRE3)/tb.stamp: FORCE
	$(call content_stamp,$(MRE3_TB_SOURCES))

$(MRE3_TREE)/Makefile: $(MRE3)/tree.stamp
	rm -rf $(MRE3_TREE)
	mkdir -p $(MRE3_TREE)
	cp --parents $(MRE3_TREE_FILES) $(MRE3_TREE)/
	patch -s -p1 -d $(MRE3_TREE) < mre3/flow.patch
	patch -s -p1 -d $(MRE3_TREE) < tools/mre3.patch
	cp mre3/settings.tcl $(MRE3_TREE)/flow/settings.tcl
	ln -s ../rtl $(MRE3_TREE)/rtl
	ln -s ../tb $(MRE3_TREE)/tb
	ln -s ../.. $(MRE3_TREE)/build
	for link in $(MRE3_LINKS); do ln -s $(CURDIR)/$$link $(MRE3_TREE)/$$link; done
	@test -f $@ && echo "mre3: tree made in $(MRE3_TREE)"

$(MRE3)/rtl/mre.v: $(MRE3)/rtl.stamp
	rm -rf $(MRE3)/rtl && mkdir -p $(MRE3)/rtl
	cp $(sort $(wildcard rtl/*.v)) $(MRE3)/rtl/
	patch -s -p1 -d $(MRE3) < eco/rtl.patch
	patch -s -p1 -d $(MRE3) < mre3/rtl.patch

$(MRE3)/tb/mre_tb.sv: $(MRE3)/tb.stamp
	rm -rf $(MRE3)/tb
	cp -r tb $(MRE3)/tb
	patch -s -p1 -d $(MRE3) < eco/tb.patch
	patch -s -p1 -d $(MRE3) < mre3/tb.patch

# SIGN-OFF DESCRIPTION
# designs/mre3.json is the committed copy, which sign-off's rebuilt check holds to this one.
$(MRE3_DESIGN): design.json scripts/mre3_design.py $(MRE3)/rtl/mre.v $(MRE3)/tb/mre_tb.sv
	python3 scripts/mre3_design.py design.json mre3/settings.tcl $(MRE3) $@

.PHONY: description cases
description: $(MRE3_DESIGN)
	cp $(MRE3_DESIGN) designs/mre3.json

# THE CASE SET AT THREE READS
cases:
	python3 model/gen_cases.py --reads 3 --out tests/cases/reads3

# THE BLOCK'S RULES IN THE TREE
# Every stage of the flow, the own checks, the hand-off views and their checks run as the block's.
MRE3_TREE_GOALS := synth floorplan place cts route eco gds report timing image final-image check-floorplan \
  test-check-floorplan check-route test-check-route equiv equiv-faults \
  $(addprefix check-,clocks cells scan shift-sim xprop shift-ir latency bist-netlist outline false-paths) \
  handoff check-handoff test-check-handoff handoff-reports closure-report pin-places scan-description bumps \
  doc-image ir-report reset-end test-reset-end
.PHONY: $(MRE3_TREE_GOALS)
$(MRE3_TREE_GOALS): mre3-tree
	+$(MRE3_MAKE) $@

# SIGN-OFF COMMAND
# From the repository, since its lock check reads the repository's locked files.
.PHONY: bench mutants coverage early signoff signoff-command bench-phases test-bench-phases release ci
bench: mre3-tree
	$(MRE3_SIGNOFF) --only lock,design,bench --out build/signoff_bench_mre3

mutants: mre3-tree
	$(MRE3_SIGNOFF) --only lock,design,bench,mutants --out build/signoff_mutants_mre3

coverage: mre3-tree
	$(MRE3_SIGNOFF) --only lock,design,bench,coverage --out build/signoff_coverage_mre3

early: mre3-tree
	+$(MRE3_MAKE) place
	$(MRE3_SIGNOFF) --early $(MRE3)/place.def --out build/signoff_early_mre3

# LAYOUT
# The block's flow to GDS, and then always its timing ECO stage. The routing stage repairs hold on
# global-route parasitics, which left a sample macro's write data 0.4 ps clear at FF in the flow's
# timing and 0.04 fs short in sign-off's; the ECO repairs hold on extracted parasitics.
.PHONY: layout
layout: mre3-tree
	+$(MRE3_MAKE) gds report
	+$(MRE3_MAKE) eco gds report

# The whole flow to GDS, the sign-off command, and the project's own checks on the layout.
signoff: layout
	$(MAKE) READS=3 signoff-command
	$(MAKE) READS=3 own-checks
	+$(MRE3_MAKE) reset-end
	$(MAKE) READS=3 signoff-revision-c

# The release passes SIGNOFF_RECORD=--record, so that these runs write their figures to
# runs/signoff.csv, one after the other.
signoff-command: mre3-tree
	$(MRE3_SIGNOFF) $(SIGNOFF_RECORD) --out build/signoff_full_mre3

# BENCH AT SEVERAL PHASES
# On the derivative's RTL and testbench, with the block's script and a pair file of its own.
bench-phases: mre3-tree
	+$(MRE3_MAKE) bench-phases

test-bench-phases: mre3-tree
	+$(MRE3_MAKE) $@

# OWN CHECKS
# The block's own checks on the derivative's layout, in the tree, and the BIST fail map on its RTL
# and final netlist.
include mre3/bist_map.mk

.PHONY: own-checks test-own-checks
own-checks: mre3-tree
	+$(MRE3_MAKE) own-checks
	$(MAKE) READS=3 check-bist-map check-bist-map-netlist

test-own-checks: mre3-tree
	+$(MRE3_MAKE) test-own-checks
	$(MAKE) READS=3 test-check-bist-map test-check-bist-map-netlist

# RELEASED LAYOUTS
# Revisions A and B of both grades are built from files that the derivative leaves as they are,
# so their four layouts must come out as signed off with the core reset mend (views/layouts.digests).
# The two grades build side by side, four flow threads each, with their logs in
# build/released_layouts.
.PHONY: check-released-layouts
check-released-layouts:
	@mkdir -p build/released_layouts
	$(MAKE) READS=5 GRADE=standard layout-revision-a revb-gds > build/released_layouts/standard.log 2>&1 & standard=$$!; \
	$(MAKE) READS=5 GRADE=fast layout-revision-a revb-gds > build/released_layouts/fast.log 2>&1 & fast=$$!; \
	status=0; wait $$standard || { echo "1.40 GHz layouts did not build: build/released_layouts/standard.log"; status=1; }; \
	wait $$fast || { echo "1.50 GHz layouts did not build: build/released_layouts/fast.log"; status=1; }; \
	exit $$status
	grep ' build/mre\(_fast\)\?\(_revb\)\?/' $(RELEASED_DIGESTS) > build/released_layouts/revisions_a_b.digests
	$(RUN_CHECK) build/released_layouts/digests.log python3 scripts/layout_digest.py build/released_layouts/revisions_a_b.digests
	$(MAKE) READS=3 released-clock-checks
	$(MAKE) READS=3 released-handoff released-power

# The own clock check on each released layout, with the extraction's via resistance.
.PHONY: released-clock-checks
released-clock-checks:
	$(MAKE) READS=5 GRADE=standard check-clocks > build/released_layouts/clocks_standard.log 2>&1 & standard=$$!; \
	$(MAKE) READS=5 GRADE=fast check-clocks > build/released_layouts/clocks_fast.log 2>&1 & fast=$$!; \
	status=0; wait $$standard || status=1; wait $$fast || status=1; \
	$(MAKE) READS=5 GRADE=standard revb-check-clocks > build/released_layouts/clocks_standard_revb.log 2>&1 & standard=$$!; \
	$(MAKE) READS=5 GRADE=fast revb-check-clocks > build/released_layouts/clocks_fast_revb.log 2>&1 & fast=$$!; \
	wait $$standard || status=1; wait $$fast || status=1; \
	grep -h 'passed, .* failed\|^FAIL\|STOPPED' build/released_layouts/clocks_*.log; exit $$status

# Revision B's hand-off views of both grades, built again from the released layouts and checked,
# with each mode's models against the flat netlist at every corner.
.PHONY: released-handoff
released-handoff:
	$(MAKE) READS=5 GRADE=standard revb-handoff > build/released_layouts/handoff_standard.log 2>&1 & standard=$$!; \
	$(MAKE) READS=5 GRADE=fast revb-handoff > build/released_layouts/handoff_fast.log 2>&1 & fast=$$!; \
	status=0; wait $$standard || status=1; wait $$fast || status=1; \
	grep -h '^NOTE  range\|passed, .* failed\|^FAIL' build/released_layouts/handoff_*.log; exit $$status

# Sign-off's power check on revision B's released layouts, whose figures by component go into the
# integration notes beside those of mre3's base and revision C from their sign-off runs.
.PHONY: released-power
released-power:
	$(MAKE) READS=5 GRADE=standard revb-power > build/released_layouts/power_standard.log 2>&1 & standard=$$!; \
	$(MAKE) READS=5 GRADE=fast revb-power > build/released_layouts/power_fast.log 2>&1 & fast=$$!; \
	status=0; wait $$standard || status=1; wait $$fast || status=1; \
	tail -n 2 build/released_layouts/power_*.log; exit $$status

# EVERY RELEASED LAYOUT AGAINST THE SIGNED-OFF ONES
# Revisions A and B of both grades as above, mre3's base through its timing ECO stage and revision
# C's ECO are built again without sign-off, and each final DEF and GDS must equal the one signed
# off with the core reset mend. The three builds share no folder, so make -j3 runs them side by
# side, four flow threads each.
RELEASED_LAYOUTS := build/released_layouts
RELEASED_DIGESTS := views/layouts.digests

.PHONY: released-layouts-digests test-released-layouts-digests released-layouts-standard released-layouts-fast \
  released-layouts-mre3

released-layouts-digests: released-layouts-standard released-layouts-fast released-layouts-mre3
	grep -v ' build/mre_low_power/' $(RELEASED_DIGESTS) > $(RELEASED_LAYOUTS)/released.digests
	$(RUN_CHECK) $(RELEASED_LAYOUTS)/digests.log python3 scripts/layout_digest.py $(RELEASED_LAYOUTS)/released.digests

released-layouts-standard released-layouts-fast: released-layouts-%:
	@mkdir -p $(RELEASED_LAYOUTS)
	$(MAKE) READS=5 GRADE=$* layout-revision-a revb-gds > $(RELEASED_LAYOUTS)/build_$*.log 2>&1 || \
	  { echo "revisions A and B, GRADE=$*, did not build: $(RELEASED_LAYOUTS)/build_$*.log"; exit 1; }

released-layouts-mre3:
	@mkdir -p $(RELEASED_LAYOUTS)
	+{ $(MAKE) READS=3 layout && $(REVC_MAKE) revc-eco revc-gds; } > $(RELEASED_LAYOUTS)/build_mre3.log 2>&1 || \
	  { echo "mre3's base or revision C did not build: $(RELEASED_LAYOUTS)/build_mre3.log"; exit 1; }

# A copy of the base's DEF with one line more must fail.
test-released-layouts-digests:
	@mkdir -p $(RELEASED_LAYOUTS)/bad
	cp $(MRE3)/final.def $(RELEASED_LAYOUTS)/bad/final.def
	echo "# one line more" >> $(RELEASED_LAYOUTS)/bad/final.def
	grep ' $(MRE3)/final.def$$' $(RELEASED_DIGESTS) | sed 's# $(MRE3)/# $(RELEASED_LAYOUTS)/bad/#' \
	  > $(RELEASED_LAYOUTS)/bad/released.digests
	! $(RUN_CHECK) $(RELEASED_LAYOUTS)/bad/digests.log python3 scripts/layout_digest.py $(RELEASED_LAYOUTS)/bad/released.digests
	@$(call EXPECT_FAILURE,$(RELEASED_LAYOUTS)/bad/digests.log)
	@rm $(RELEASED_LAYOUTS)/bad/final.def

# RELEASE
# The released layouts build in the background from the start, beside the derivative's steps:
# the sign-off above, the floorplan and early checks, the hand-off views with their check and the
# drop maps, the closure report, every own check's bad case and the bench at several phases on the
# derivative's RTL, and revision C's steps and views. Last come the released layouts' digests and
# the release bars of the base and of revision C, side by side.
.PHONY: release-steps release-bars
release:
	@mkdir -p build/released_layouts
	$(MAKE) READS=3 check-released-layouts > build/released_layouts/release.log 2>&1 & layouts=$$!; \
	$(MAKE) READS=3 SIGNOFF_RECORD=--record release-steps; status=$$?; \
	wait $$layouts || { echo "released layouts: FAIL, see build/released_layouts"; status=1; }; \
	cat build/released_layouts/release.log; exit $$status
	$(MAKE) READS=3 release-bars

release-steps: signoff
	+$(MRE3_MAKE) check-floorplan handoff check-handoff handoff-reports closure-report
	$(MAKE) READS=3 early
	+$(MRE3_MAKE) test-check-floorplan test-check-route test-check-handoff
	$(MAKE) READS=3 test-own-checks bench-phases test-bench-phases
	$(MAKE) READS=3 revc-release-steps

release-bars:
	@mkdir -p build/release_bars
	$(MRE3_SIGNOFF) --release --out build/signoff_release_mre3 > build/release_bars/mre3.log 2>&1 & base=$$!; \
	$(REVC_SIGNOFF) --release --out build/signoff_release_mre3_revc > build/release_bars/mre3_revc.log 2>&1 & revc=$$!; \
	status=0; wait $$base || status=1; wait $$revc || status=1; \
	tail -n 4 build/release_bars/mre3.log build/release_bars/mre3_revc.log; exit $$status

# CONTINUOUS INTEGRATION
# The bench and the end-of-command reset bench with its bad case on the derivative's RTL, its flow
# through detailed routing with the routed-flow gate, and the equivalence proof of its routed
# netlist.
ci: mre3-tree
	$(MRE3_SIGNOFF) --only lock,design,bench --out build/signoff_ci_mre3
	+$(MRE3_MAKE) reset-end test-reset-end
	+$(MRE3_MAKE) synth floorplan place timing check-floorplan test-check-floorplan
	$(MAKE) READS=3 layout
	+$(MRE3_MAKE) check-route test-check-route equiv
	$(MAKE) READS=3 revc-ci

# REVISION C
include mre3_revc.mk

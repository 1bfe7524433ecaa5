# REVISION C OF THE THREE-READ DERIVATIVE
# COMMAND operation 3 (CLEAR), made as a metal-only change on mre3's base with spare cells. Its RTL
# and testbench are the derivative's copies with mre3/revc_rtl.patch and mre3/revc_tb.patch
# applied after the derivative's own patches, in build/mre3_revc.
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
	if [ -s mre3/revc_tb.patch ]; then patch -s -p1 -d $(REVC) < mre3/revc_tb.patch; fi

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

# BIST FAIL MAP AT THREE READS
# The top make file reads neither the tool lines nor the own checks' rules at READS=3, so what
# these rules take from them is set here when it is missing.
ifndef SIMULATION
include tools/tools.mk
endif
RUN_CHECK ?= scripts/run_check.sh
MACRO_MODELS ?= tb/macros/fakeram7_2048x39.v tb/macros/fakeram7_256x32.v
EXPECT_FAILURE ?= grep -q '^FAIL  ' $(1) && echo "check failed on its bad input, as it should"

BIST_MAP_BENCH = tb/cells/*.v $(MACRO_MODELS) mre3/bist_map_tb.sv --top bist_map_tb
BIST_MAP_BAD = $(MRE3_CHECKS)/bad/bist_map

.PHONY: check-bist-map test-check-bist-map

check-bist-map: mre3-tree
	$(RUN_CHECK) $(MRE3_CHECKS)/bist_map.log $(SIMULATION) $(MRE3)/rtl/*.v $(BIST_MAP_BENCH)

# Read 1's parameter macro reported at bit 12 must fail that macro's item and no other.
test-check-bist-map: mre3-tree
	rm -rf $(BIST_MAP_BAD) && mkdir -p $(BIST_MAP_BAD) && cp -r $(MRE3)/rtl $(BIST_MAP_BAD)/
	patch -s -p1 -d $(BIST_MAP_BAD) < tests/faults/mre3_bist_bit.patch
	! $(RUN_CHECK) $(BIST_MAP_BAD)/bist_map.log $(SIMULATION) $(BIST_MAP_BAD)/rtl/*.v $(BIST_MAP_BENCH)
	@$(call EXPECT_FAILURE,$(BIST_MAP_BAD)/bist_map.log)
	@if grep '^FAIL  ' $(BIST_MAP_BAD)/bist_map.log | grep -v '^FAIL  read 1 parameter macro broken: BIST_FAIL '; then \
	  echo "an item other than read 1's parameter macro BIST_FAIL failed"; exit 1; fi

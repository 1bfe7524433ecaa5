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

# ON THE FINAL NETLIST
# From X with the kit's cell models and no timing. The forces name the nets on each macro's
# rd_out[0] pin, read from the netlist.
BIST_MAP_NETLIST := $(MRE3_CHECKS)/bist_map_netlist
BIST_MAP_NETLIST_MODELS = $(MRE3_CHECKS)/final.v $(MRE3_CHECKS)/cells.v
BIST_MAP_NETLIST_BENCH = -nospecify -DBIST_MAP_NETLIST -I $(BIST_MAP_NETLIST) mre3/bist_map_tb.sv --top bist_map_tb

.PHONY: bist-map-forces check-bist-map-netlist test-check-bist-map-netlist

bist-map-forces: mre3-tree
	+$(MRE3_MAKE) $(BIST_MAP_NETLIST_MODELS)
	@mkdir -p $(BIST_MAP_NETLIST)
	python3 mre3/bist_map_forces.py $(MRE3_CHECKS)/final.v $(BIST_MAP_NETLIST)/bist_map_forces.svh

check-bist-map-netlist: bist-map-forces
	$(RUN_CHECK) $(BIST_MAP_NETLIST)/bist_map.log $(SIMULATION) $(BIST_MAP_NETLIST_MODELS) $(MACRO_MODELS) \
	  $(BIST_MAP_NETLIST_BENCH)

# A parameter macro model with a stuck bit in every row must fail the map.
test-check-bist-map-netlist: bist-map-forces
	! $(RUN_CHECK) $(BIST_MAP_NETLIST)/bad.log $(SIMULATION) $(BIST_MAP_NETLIST_MODELS) \
	  tb/macros/fakeram7_2048x39.v tests/cases/bist_netlist_bad/fakeram7_256x32.v $(BIST_MAP_NETLIST_BENCH)
	@$(call EXPECT_FAILURE,$(BIST_MAP_NETLIST)/bad.log)
